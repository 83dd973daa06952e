Gubbio-MBF specification
========================

Gubbio-MBF is the receive micro-beamformer of one 3-D ultrasound probe ASIC.
It takes the 128 transducer elements above it, sampled at 20 MS/s by the ADCs
beneath it, and groups them into eight subapertures of 4 x 4 elements. Every
element gets a coarse delay from a table that changes with depth, every
subaperture is summed, and each sum is scaled by a time-gain that also follows
depth. Eight 16-bit sums leave on the east edge every four cycles of the
80 MHz core clock. The host loads the next line's tables over AHB-Lite while
the current line is beamformed.

The chip is built in sky130hd from one hardened partition placed four times,
top logic, five SRAMs and a PLL designed by the analog team. Eight chips tile
under a 32 x 32 array and the host aligns them to one delay, so the latency is
part of this specification: 14 core cycles by design, against a limit of 16
(Latency, below). What is seen at the ports and in the registers is given in
Gubbio-MBF interface, and this document does not repeat it.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - ``cells`` in the specification's limits
   * - partition
     - ``mbf_slice``
     - ``u_slice0`` to ``u_slice3`` (P0 to P3)
     - 15,000 each
     - 30,000
   * - top
     - ``gubbio_mbf``
     - top
     - 12,000 of its own, about 72,000 in all
     - 24,000

Each level has its own sign-off configuration, named after its module. The
slice has no bench of its own. It is tested where it stands, as
``dut.u_slice0`` in the top's bench, and all four copies are exercised there.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - source
     - period
     - setup / hold uncertainty
     - mode
   * - ``core_clk``
     - ``u_pll/clk_out`` at the top, generated from ``ref_clk`` (multiply by
       4); port ``clk`` of the slice
     - 12.5 ns
     - 375 ps (150 ps of it PLL jitter) / 50 ps
     - func
   * - ``sample_clk0`` to ``sample_clk3``, ``serial_clk``
     - their output ports, generated from ``core_clk`` (divide by 1)
     - 12.5 ns
     - 375 ps / 50 ps
     - func (stopped in shift)
   * - ``hclk``
     - port ``hclk``
     - 25 ns
     - 750 ps / 50 ps
     - func
   * - ``ref_clk``
     - port ``ref_clk``
     - 50 ns
     - 1.5 ns / 50 ps
     - func
   * - ``test_clk``
     - port ``test_clk`` at the top, port ``clk`` of the slice
     - 40 ns
     - 1.2 ns / 50 ps
     - shift

The setup uncertainty is 3% of each period. Sign-off times setup and hold in
both modes at ss (1.60 V, 100 C), tt (1.80 V, 25 C) and ff (1.95 V, -40 C),
with 5% OCV derates and 10% on the SRAMs.

There are two modes. In ``func`` both ``test_mode`` and ``scan_en`` are 0. In
``shift`` both are 1, and the three static clock muxes (``u_core_clk_mux``,
``u_hclk_mux`` and ``u_ref_clk_mux``) put every flop on ``test_clk`` while the
PLL's reference pin stays on ``ref_clk``. ``test_mode`` only changes while all
three resets are asserted and ``ref_rst_n`` has been low for its minimum
length, when the PLL has stopped, so the muxes need no glitch protection.
``hclk`` is timed as asynchronous to the other two. ``core_clk`` is four times
``ref_clk`` and locked to it by the PLL, so the SDC defines it as a generated
clock of ``ref_clk`` at the PLL output, with the PLL's phase between its two
pins in the PLL's timing views (Forwarded clocks and line start, below). The
crossings between the two that do not carry ``line_start`` keep their
synchronizers and bounds, which hold under either definition.

Each domain has its own reset pin. ``ref_rst_n`` asserts asynchronously and is
released through a two-flop synchronizer on ``ref_clk``. The core reset has
two requests, ``core_rst_n`` and a low level on the raw PLL ``lock``, and
either asserts it asynchronously. Its synchronizer (``u_core_reset``) has
twelve stages and releases it on the twelfth core edge after the request ends,
so every core reset lasts more than eleven core periods (137.5 ns) of running
core clock, however short the request (Core reset length, below).
``hresetn`` is released synchronously to ``hclk`` by the system, as
AMBA requires, and resets the AHB slave directly, with recovery and removal
timed. Because of this, a transfer in the first cycle after release is taken
rather than lost behind a synchronizer. The PLL control registers reset
synchronously on ``ref_clk``, so their pins never change against the PLL's
2 ns setup.

A crossing unit (``cmd_fifo``, ``rsp_sync``, the ``pll_ctrl`` handshake and the
commit state) is reset on both sides when either domain is reset, with one
exception. ``hresetn`` leaves the ``pll_ctrl`` handshake as it is: its fabric
side keeps its toggle, value and acknowledge synchronizer, because ``hclk``
runs through the fabric reset, and the reference side takes no request while
it sees the fabric reset. A PLL_CTRL write in flight therefore completes, and
only ``ref_rst_n`` clears the handshake (commit 1f6c259). The write strobe is
decoded from the AHB slave's state, which ``hresetn`` clears asynchronously,
so at the edge where ``hresetn`` falls the strobe may fall while it is
sampled. The fabric side therefore takes the strobe into one flop without
reset (``write_taken``) and the written fields into a copy of the bus data
taken at every ``hclk`` edge (``write_data``), and the request toggle and
value load from those one edge later. The one flop settles to one outcome for
the toggle and all six value bits, so a write that ``hresetn`` meets at the
edge ending its data phase either completes whole or is not made. PLL_BUSY
and the read-back cover the capture cycle. We take the
foreign reset's assertion into the running side through two flops, fewer than
the three stages of the Gray pointers, so the running side stops before the
pointer that it samples can change. Clearing that side asynchronously would let
it sample a half-cleared pointer.

Each reset must last long enough for the slowest clock that must see it. A
pulse of two periods of a clock always contains one edge of that clock with
full setup and hold, whatever the phase. The values below are those of
Gubbio-MBF interface, Clocks and resets, which also says what each reset does
alone.

.. list-table::
   :header-rows: 1

   * - reset
     - clocks that must see it
     - derivation
     - minimum
   * - ``hresetn``
     - ``hclk``, ``core_clk`` (far side of ``cmd_fifo``, ``rsp_sync`` and the
       commit state), ``ref_clk`` (far side of the ``pll_ctrl`` handshake)
     - two periods of ``ref_clk``, the slowest, which also covers two
       ``hclk`` and two ``core_clk`` periods
     - 100 ns (4 ``hclk`` periods)
   * - ``core_rst_n``
     - ``core_clk``, ``hclk`` (near side of the crossing units)
     - the fabric side must see the core reset and clear its side of the
       crossing units before the core side runs again, within 100 ns (Core
       reset length, below). The core reset synchronizer holds every core
       reset at least this long, whatever its request
     - 100 ns (4 ``hclk`` periods), with ``core_clk`` running
   * - ``ref_rst_n``
     - ``ref_clk``, ``hclk`` (near side of the handshake)
     - two ``ref_clk`` periods for one clean sample, and one more for the
       PLL control registers, which reset at the following ``ref_clk`` edge
     - 150 ns (3 ``ref_clk`` periods)

The pulse of ``ref_rst_n`` need not cover the PLL's lock time, because the
core is held in reset while ``lock`` is low and ``STATUS.CORE_READY`` tells
the host when it is out.

**Core reset length.** The core side's FIFO pointers, event toggles, clip
toggles and LINE_COUNT's Gray register return to 0 as soon as the core reset
asserts. The fabric side keeps its own values until it has seen the reset, so
the core reset must last until then, or the core would pop old entries again
against a read pointer of 0 and the fabric side would take the cleared
toggles as events. By the rule for the first stage of a synchronizer
(Crossing times, below), the fabric side's first flop (``u_core_down_host``)
takes the assertion within 50 ns, ``core_down`` rises one ``hclk`` edge
later, within 75 ns, and ``cmd_fifo`` clears its write pointer at the next
edge, within 100 ns. The synchronizer releases the core reset on the twelfth
core edge after the request ends, more than 137.5 ns after the assertion,
and the core side's write-pointer synchronizer first samples on the
thirteenth, more than 150 ns after it. By then the cleared pointer has reached its first
stage, because that crossing is bounded to 12.5 ns. The cleared toggles and
Gray code pass three flops on ``hclk``, one more than ``core_down``, whose
first stage takes the assertion at most one edge after theirs, so
``core_down`` masks them from the edge on which they arrive at the latest.
They leave the third stage within 100 ns, and the one-cycle events that they
would make are over within 125 ns. ``core_down`` falls only when the release has
passed its two flops, more than 162.5 ns after the assertion, so nothing that
the reset cleared is seen as an event and no old command runs again. A
``core_rst_n`` pulse or a loss of lock of 1 ns gives such a reset, with
37.5 ns (three core periods) to spare on both counts. The minimum length of
``core_rst_n`` stays 100 ns, so that the pin's own pulse clears every flop
of the synchronizer. Runt pulses on ``lock`` that clear only some of its
stages are outside this derivation (Gubbio-MBF integration notes, PLL). The forwarded clocks' enable has its own two-flop synchronizer, which
releases it on the second core edge after ``lock`` rises.

Every crossing is listed below. Each is bounded by ``set_max_delay
-ignore_clock_latency`` to the shorter period of its two clocks, with
``set_false_path -hold``, and each exception carries its reason in the SDC.
The assertion of ``hresetn`` into the core and reference sides is bounded to
25 ns, because the bound includes the port's 12.5 ns input delay.

.. list-table::
   :header-rows: 1

   * - crossing
     - unit
     - method
   * - table writes, reads and COMMIT, ``hclk`` to ``core_clk``
     - ``cmd_fifo``
     - asynchronous FIFO, Gray pointers through three flops
   * - table read data, ``core_clk`` to ``hclk``
     - ``rsp_sync``
     - read-done toggle through three flops; the data is held by the loader
       until the next read and taken only when the toggle has crossed
   * - PLL controls, ``hclk`` to ``ref_clk``
     - ``pll_ctrl``
     - the write taken into ``write_taken`` and ``write_data``, then
       request and acknowledge toggles through three flops, PLL_BUSY while
       the handshake runs
   * - TABLES_VALID, ``core_clk`` to ``hclk``
     - ``rsp_sync``
     - level through a two-flop synchronizer
   * - CORE_READY (the core reset seen on the fabric side), ``core_clk`` to
       ``hclk``
     - ``clk_rst``
     - level through a two-flop synchronizer
   * - UNDERRUN, LATE_COMMIT and the commit used or dropped,
       ``core_clk`` to ``hclk``
     - ``rsp_sync``
     - each event as a toggle through three flops, because a one-cycle core
       pulse can fall between two ``hclk`` edges
   * - LINE_COUNT, ``core_clk`` to ``hclk``
     - ``rsp_sync``
     - Gray code through three flops
   * - SATURATION clips, ``core_clk`` to ``hclk``
     - ``rsp_sync``
     - a toggle per output through three flops (Output saturation flags,
       below)
   * - PLL ``lock`` (asynchronous) to ``core_clk`` and ``hclk``
     - ``clk_rst``, ``pll_ctrl``
     - asynchronous assertion of the core reset and of the forwarded clocks'
       enable, the core reset released by its twelve flops on ``core_clk`` and
       the enable by two; PLL_LOCK through two flops on ``hclk``
   * - reset assertion into the far side of each crossing unit
     - ``clk_rst``
     - two flops in the receiving domain

Crossing times
--------------

The interface's bounds on the PLL control handshake, the bus's wait states
and the arrival of a COMMIT follow from one rule. The first stage of a
synchronizer takes a change on the first edge of its clock after the change
when the crossing's delay and setup fit before that edge, and otherwise on
the second (an edge inside the setup and hold window may resolve either
way). That is at most two periods of its clock after the change, since two
periods always hold one edge with full setup and hold. Each further stage
adds one period. We count every crossing at this bound, so the figures below
are upper bounds.

**PLL control handshake.** Let h0 be the ``hclk`` edge that ends a PLL_CTRL
write's data phase.

.. list-table::
   :header-rows: 1

   * - step
     - at most after h0
   * - ``write_taken`` and ``write_data`` take the write at h0, and the
       request toggle and value load from them at the next ``hclk`` edge
     - 25 ns
   * - the request's first stage on ``ref_clk``, on the first or second edge
       after that
     - 125 ns
   * - its third stage, two ``ref_clk`` edges later, and the control
       registers and PLL pins at the next edge
     - 275 ns
   * - the acknowledge toggle, one ``ref_clk`` edge after the controls
     - 325 ns
   * - the acknowledge's first stage on ``hclk``, on the first or second
       edge after that, and its third stage two edges later, where PLL_BUSY
       falls
     - 425 ns
   * - the next edge: a read whose address phase ends here returns PLL_BUSY
       0, and the wait states of a waiting PLL_CTRL write end
     - 450 ns (18 ``hclk`` cycles)

A second PLL_CTRL write ends its address phase at h0 at the earliest, so it
gets at most 18 wait states.

**Command FIFO.** Take an entry pushed at ``hclk`` edge P, the edge that
ends its data phase. The write pointer's first stage on ``core_clk`` takes it
within 25 ns and its third stage two core edges later, and the loader takes
the entry at the next core edge, 37.5 to 62.5 ns after P. A COMMIT is held by
``zone_seq`` one core edge later, at most 75 ns after P, and a line start
uses it if that edge is no later than edge L. A COMMIT pushed less than 50 ns
before L is taken by the loader at L or later, is judged after the line
start and is late. The loader takes no entry once the core sees ``hresetn``
through ``host_down``, two ``core_clk`` flops, which is no earlier than the
second core edge after ``hresetn`` asserts, more than 12.5 ns later. A table
write pushed 50 ns or more before ``hresetn`` asserts has been taken by then,
and the loader, which runs through ``hresetn``, writes it.

The fabric side sees an entry freed when the read pointer has passed its
three ``hclk`` flops. Its first stage takes the loader's pop on the first or
second ``hclk`` edge after it, so the free count rises on the third or fourth
edge after the pop, at most 150 ns after P. A table write or COMMIT that
finds the FIFO full at the edge E that ends its address phase came at least
75 ns after the push of the oldest entry, since four pushes take four edges.
Its wait states end at the edge after the free count rises, at most 175 ns
after that push and 100 ns after E, so it waits at most 4 cycles.

**Table read.** With room in the FIFO, a table read is pushed at the edge
after E. The loader takes it at most 62.5 ns later and issues it to port 0,
the slice returns the word two core edges after taking the request, and the
read-done toggle changes one edge after the loader captures it, at most
125 ns after the push (a zone SRAM read is two core cycles shorter). The
toggle's first stage on ``hclk`` takes it within 50 ns, its third stage two
edges later, and the slave ends the wait at the next edge, at most 250 ns
after the push and 275 ns after E. Behind a full FIFO the read is pushed when
the free count rises, at most 100 ns after E instead of 25 ns, so a table read
gets at most 14 wait states.

Slice
-----

Each slice serves 32 elements as subaperture A (elements 0 to 15) and
subaperture B (elements 16 to 31). Its sample bus carries eight 10-bit samples
a cycle, one row of four elements of each subaperture, so a frame of all 32
elements takes four cycles (the lane order is in Gubbio-MBF interface, Samples
and lines). For each zone of depth every element has a table byte that enables
it and puts it in one of ``BINS`` coarse-delay bins. Bin b is delayed by b
frames, which is b x 50 ns, so at ``BINS`` = 14 the longest programmed delay is
650 ns.

The work is done once per subaperture and bin. The four samples of a row are
masked by their lanes' bin codes and added, the rows of a frame are
accumulated into a bin sum, and every bin sum enters its subaperture's
transposed delay line at its own tap. The line advances once per frame, so
one adder per stage serves the whole delay range. The lane bin codes of each
phase are decoded once per lane and used by all bins, because every lane fans
out to every bin.

The pipeline below counts from edge e, which captures row 0 of a frame at the
south pins.

.. list-table::
   :header-rows: 1

   * - stage
     - loaded at edge
     - work
     - width
   * - S0
     - e to e+3 (rows 0 to 3)
     - input register at the south pins, lane bin codes of this phase
     - 10 bits a sample
   * - S1
     - e+1 to e+4
     - per subaperture and bin, the four masked samples added in pairs
     - 11 bits
   * - S2
     - e+2 to e+5
     - the pairs added and accumulated over the frame, loaded on phase 0
     - 14 bits
   * - S3
     - e+6
     - the frame's bin sum held
     - 14 bits
   * - S4
     - e+7
     - delay line, ``stage[k] <= stage[k-1] + bin_sum[BINS-1-k]``
     - 18 bits at ``BINS`` = 14 and 16, 19 at 20
   * - S5
     - e+8
     - saturated to 16 bits into ``sum_a``, ``sum_b`` and ``sum_valid``
     - 16 bits

A bin sum adds 16 samples of -512 to 511, so it lies between -8,192 and 8,176
and needs 14 bits. Within a zone an element reaches an output once. A zone
change, though, can move an element to a later tap while its earlier
contribution is still in the line, so one output can count the same element up
to ``BINS`` times. For example, three-frame zones that move all 16 elements of
A down three bins a zone count each element six times, and at full scale this
gives -49,152. The delay line is therefore ceil(log2(16 x ``BINS`` x 512)) + 1
bits wide, which is 18 bits at ``BINS`` = 14 and 16 and 19 bits at 20, and S5
saturates to -32,768 to 32,767.

A frame-valid bit, a first-frame bit and a zone-change bit travel with the
data. On a line's first frame every stage of the delay line loads its bin sum
instead of adding, which clears the old line exactly where the new one begins,
so lines follow each other with no gap. The held bin sums and the delay line
advance once per frame behind clock gates.

The slice owns its table SRAM, ``u_table``. Port 1 is the fetch side. The
macro drives its read data after the falling edge, which leaves half a cycle,
so ``dout1`` is registered right at the macro's pins into a shadow table that
holds the next zone. At a zone change the shadow moves into the current table
in one cycle at a frame boundary. Port 0 is the loader side and only ever
touches the next half.

``BINS`` is set once, at trial synthesis, to the value from 12 to 20 that
brings the slice nearest 15,000 cells. The throughput does not depend on it.
The first estimate assumed 16. Trial synthesis chose 14 (15,183 cells in run
001), and the counts for each value tried are in Run records, trial
synthesis. The ``ID`` register reports it.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``ahb_slave``
     - ``hclk``
     - AHB-Lite decode, registers and table windows. HREADYOUT, HRDATA and
       HRESP come straight from flops, because 12.5 ns in and 12.5 ns out fill
       the 25 ns cycle.
   * - ``cmd_fifo``
     - ``hclk`` to ``core_clk``
     - table writes, reads and the COMMIT marker, in order
   * - ``rsp_sync``
     - ``core_clk`` to ``hclk``
     - table read data
   * - ``table_loader``
     - ``core_clk``
     - port 0 of the four slice SRAMs and the zone SRAM, next half only
   * - ``zone_seq``
     - ``core_clk``
     - frame phase, zone index and frames left, commit check and half swap at
       line start, ``TABLES_VALID``, ``LINE_COUNT``
   * - ``table_fetch``
     - ``core_clk``
     - each zone's 8 words from every slice (broadcast) and 4 words of the zone
       SRAM, one zone ahead
   * - ``tgc``
     - ``core_clk``
     - eight 16 x 12 multipliers in two stages, gain Q4.8, rounded and
       saturated to 16 bits
   * - ``out_stage``
     - ``core_clk``
     - equal pipelines from the four slices, east output registers
   * - ``pll_ctrl``
     - ``ref_clk``
     - PLL enable and trims, updated from AHB through a handshake
   * - ``clk_rst``
     - all
     - clock muxes, reset and lock synchronizers, test-mode gating

``COMMIT_PENDING`` is set in the ``hclk`` cycle in which the AHB slave accepts
COMMIT, not when the core reports it, so a table access in the very next cycle
already gets ERROR. It is cleared when the core reports the commit used or
dropped, or by reset. ``TABLES_VALID`` is cleared by the core reset and set by
the first committed swap, and while it is clear no line runs, because the
tables behind it were never written. The rules are in Gubbio-MBF interface,
Double buffering.

A line's first frame starts 12 cycles after ``line_start``, which gives
``table_fetch`` three frames to load zone 0 from the new half. Within a line a
zone must last at least three frames for the same reason. Gains take three
steps. They are fetched into a buffer, moved to a pending register at the zone
change and moved to the multipliers when the zone-change bit of the zone's
first frame reaches ``tgc``. A single pending register would be overwritten by
the next zone's fetch before its own zone had reached the multipliers.

Memories and PLL
----------------

.. list-table::
   :header-rows: 1

   * - instance
     - macro and size
     - wrapper
     - port 1
     - port 0
   * - ``u_slice*/u_table``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, 683.1 x 416.54 um
     - ``mbf_sram512x32``
     - table fetch
     - table loader
   * - ``u_zone_ram``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``, 479.78 x 397.5 um
     - ``mbf_sram256x32``
     - table fetch
     - table loader

Both ports of every SRAM run on ``core_clk``, so each slice is a single-clock
block and every crossing is in the top. The macros' Liberty is typical only,
so every SRAM timing figure in this project is an estimate, and the sign-off
timing derates these instances by 10%. Their power is taken as 5 mW each,
also an estimate.

The PLL, ``u_pll`` of cell ``gubbio_pll``, is 150 x 150 um. Its signal pins
are on its east edge. ``ref_clk``, ``pll_en``, ``cp_trim[2:0]`` and
``vco_band[1:0]`` are inputs with 2.0 ns setup and 0.5 ns hold to ``ref_clk``,
and ``clk_out`` and ``lock`` are outputs, ``lock`` asynchronous. ``VDDA`` and
``VSSA`` (1.8 V, 3 mA) are its only supplies. We write its LEF, its Liberty
for the three corners and a behavioural model that locks a fixed number of
reference cycles after ``pll_en`` and then gives exactly four clocks per
reference period.

Latency
-------

Latency counts from the cycle in which row 0 of a frame is at the south pins
to the cycle in which ``sum_valid`` presents that frame's sums, for bin 0.

.. list-table::
   :header-rows: 1

   * - step
     - edge
     - cycles
   * - slice S0 to S5
     - e to e+8
     - 9
   * - two transport registers to ``tgc``
     - e+9, e+10
     - 2
   * - two multiplier stages
     - e+11, e+12
     - 2
   * - east output register in ``out_stage``
     - e+13
     - 1
   * - total, against the limit of 16
     -
     - 14

The bench's workload run measures 14 cycles (``latency_cycles``, run 023).

Floorplan
---------

The slices sit in one row along the south edge in partition order, P0 at the
west, because each takes its sample bus straight from the ADCs beneath it. The
top logic fills a strip along the north edge under the AHB pins. The zone SRAM,
``tgc`` and ``out_stage`` are in the east half of that strip near the east
pins, and ``ahb_slave``, ``cmd_fifo`` and ``table_loader`` are near the middle
of the north edge, so the four write buses are of similar length. The sizes
below are derived from the measured placed slice of the frozen RTL (run
011), and the outline derived from them joined the limits in commit 3a0d6ed,
after RTL freeze (commit 365a1b9). Neither the outline nor the die may grow
after that.

**Slice width.** The table SRAM is placed mirrored about x (MX), so port 1
faces the datapath to the south and port 0 faces the top strip. The port
nets between the strip's pins and the datapath (sequencer bits, fetch
address, sums, scan and test controls, 77 nets in run 006) and the SRAM's side
pins all use the columns beside it, because the SRAM blocks met1 to met4. With
20 um columns the slice overflowed by 5,580 at global route (run 006), and
with 40 um columns it routes (run 011). The core is 683.1 + 2 x 40 = 763.1 um
wide on whole sites, and the slice 770.5 um with its margins. Turned by 90
degrees the SRAM would be narrower in x, but its met4 pins would then face
edges where met4 can only be reached against its preferred direction.

**Slice height.** The SRAM lies 30 um below the slice's north edge. That strip
is an exclusive placement region for port 0's 80 registers and the gates and
buffers between them, the ``tbl_*`` pins and the SRAM's port 0 pins. Any other
cell placed there reaches the datapath only across the SRAM. The SRAM band
(strip, SRAM, 4 um halo and up to 6.9 um to put the SRAM's top edge 0.8 um
above a multiple of 6.9 um) is 457.3 um tall. Slice utilization is the
standard-cell area of the placed slice, with scan flops and tap cells and
before the clock tree and repair, over the rows south of that band. The
synthesized slice with scan flops is 161,205 um2 (144,758 um2 without them,
as the floorplan stage of run 023 reports), and with taps (one site in 28) it
needs 307,900 um2 at 54%, which at 763.1 um is 403.5 um of rows. The core is
therefore 862.24 um tall on whole rows, and the slice 873.1 um. The placed
slice's 53.0% on this outline is run 011's. How much the clock tree and
repair add to it is not measured by that definition in any run record.

**Die width.** Four slices with three 30 um channels take 4 x 770.5 + 3 x 30
= 3,172 um. A channel may be up to 50 um, and 30 um holds the clock trunk and
the top's met4 straps. A 30 um margin on the west and east edges holds the
port buffers, so the die is 3,232 um wide.

**Die height.** A 30 um strip of top buffers runs along the south edge, between
the sample pins and the slices. The top strip is set by the zone SRAM, which
is 397.5 um tall, with 26.25 um above it to the north edge and 80 um below it
to the slice row. The band below carries the nets of the slice beneath the
SRAM sideways past it (about 88 of P3's north pins lie under the SRAM, and
the SRAM's port-0 pins face the same band, run 009); at 27.5 um it
overflowed by 17,464 at global route (run 009). The strip is 503.75 um and
the die 30 + 873.1 + 503.75 = 1,406.9 um high.

The die is 3,232.0 x 1,406.9 um (4.547 mm2) at an aspect ratio of 2.30:1. A
shape near 2:1 is wanted, but the slice row cannot be narrower than four SRAMs
and their columns, and the top strip cannot be lower than the zone SRAM and
its pin bands, so 2.30:1 is as near as the SRAM widths allow. Against the
first estimate of 3,070 x 1,380 um the die is 7% larger: 4 x 40 um of
columns and 54 um of band below the zone SRAM, both needed to route. With its
height set by the zone SRAM, the top strip would hold the 12,000 planned cells
at about 13% of its free area (a planning estimate), which leaves room for
the trunk, the write buses and repair.

**Zone SRAM port 1.** The zone SRAM drives ``dout1`` after the falling
edge, so the fetch buffer that takes it (``u_table_fetch``'s 112 gain and
length registers with their enable multiplexers) has half a cycle. The pins
are on the macro's north edge. The flow sets the registers in a block west of
the macro, its top level with the macro's top edge (16 rows, seven columns at
twice the width of a register and its multiplexer, about 220 um), before
global placement, so the ``dout1`` nets run west along the band above the
SRAM and the buffer's outputs have the whole cycle to reach ``tgc``. Left to
the placer, the registers went west of the SRAM at mid-height beside
``tgc``, the nets ran round the macro, and the path missed by 0.552 ns at ss
(run 018a). That slack is an estimate, because it rests on the SRAM's
typical-only Liberty with its 10% derate. In the band above the SRAM the
buffer's outputs could not leave it (run 019, trial: global route overflow
7,702), and packed at the corner the block blocked the band (overflow 665).

**u_tgc.** Global placement holds ``u_tgc`` to a region west of the zone
SRAM (x = 1,850 to 2,330 um, y = 990 to 1,330 um), below the fetch buffer's
block and 120 um short of the SRAM's west edge, so that the corner where the
channel between P2 and P3 opens into the band under the SRAM is left to the
routes. The region is taken off after global placement. On run 021's
netlist (run 022, trial 022A) it brought the nets of the band that global
route took round P3 from five to none (a floor count), and the worst excess
of a route beyond its pins' box from 1,492 um to 582 um. It does not remove
every detour: in run 022's build the zone SRAM's ``wmask0[3]`` net from P3
was still taken round P3.

**PLL.** The PLL is placed at the northwest corner, 30 um inside the north and
west edges on the row grid, at x = 30.4 to 180.4 um and y = 1,226.7 to
1,376.7 um. Its 30 um jitter guard reaches both edges, so the PLL and its guard
take the corner's 210 x 210 um. The guard holds no cell and no VPWR or VGND
shape, and only PLL nets cross it. West pins therefore lie below y = 1,196.7 um
and the north pins other than the PLL's lie east of x = 210.4 um.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - south
     - ``adc0_data[79:0]`` to ``adc3_data[79:0]``, each under its slice;
       ``sample_clkK`` and ``sample_startK`` in the channel beside slice K
     - 328
   * - east
     - ``sum0_data[15:0]`` to ``sum7_data[15:0]``, ``sum_valid`` and
       ``serial_clk``, within the top strip's span
     - 130
   * - north
     - ``ahb_*``, ``hclk``, ``hresetn``, ``line_start``, ``core_rst_n``,
       ``ref_clk``, ``ref_rst_n``, and ``VDDA``, ``VSSA`` directly above the PLL
     - 96 and 2 supply
   * - west
     - ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in[9:0]``,
       ``scan_out[9:0]``
     - 23

P1 and P3 are placed mirrored about y (MY), so their sample pins run in the
opposite order along the edge, and the die's south pins follow each slice's
own pin order. Slice signals are routed on met1 to met4, and the top's on met1
to met5.

Power grid
----------

The slice grid is met1 rails, vertical met4 straps and horizontal met5
straps, and its met5 straps are its supply pins. The met5 straps also cross
the table SRAM. Its supply ring is on met3 and met4 inside the macro and its
met4 obstruction spans its width, so the slice's met4 cannot reach it and
met5 is the only way in.

The top adds met4 straps in its own area (the top strip, the south strip, the
channels and the margins) and met5 straps at the same pitch and offset as the
slices'. Met5 runs east to west and every slice sits at the same height, so
the top's straps continue the slices' across the channels, and mirroring P1
and P3 about y leaves their straps where they were. VPWR and VGND shapes stop
at the PLL guard.

``VDDA`` and ``VSSA`` each have their own met4 strap from the PLL's met4
supply bar straight north to a pin at the die edge, where met4 and met5 are
stacked. Each strap is 5 um wide, the width of its bar. Even over the
full 180 um from the north edge to the PLL's south side that is 36 squares of
met4 at 0.047 ohm, 1.7 ohm, and 3 mA drops 5 mV, which is 0.3% of 1.8 V.

The drop of the slice grid adds to the drop of the top grid that feeds its
pins, so the 3% limit is split between the levels.

.. list-table::
   :header-rows: 1

   * - supply
     - part
     - budget
     - checked by
   * - VPWR, VGND
     - inside a slice, from its met5 pins
     - 1.0%
     - slice sign-off, ir
   * - VPWR, VGND
     - top grid, to the slices' pins
     - 2.0%
     - top sign-off, ir
   * - VPWR, VGND
     - total, against the limit
     - 3.0%
     -
   * - VDDA
     - own straps, against the 2% limit
     - under 0.5%
     - top sign-off, ir

Clock plan
----------

The core clock tree has two parts. A top trunk, placed by our own script,
starts at ``u_core_clk_mux`` at the PLL's east edge, just outside the guard,
and runs east along the top strip to the middle of the die at x = 1,535 um.
There it splits, runs 760 um west and 760 um east, and descends the channels
between P0 and P1 (x = 775 um) and between P2 and P3 (x = 2,295 um). P1 and P3
are mirrored about y, so the clock pins of each pair face the channel between them
at mid-height of the slices' logic, about y = 250 um. The path from the mux to
each slice clock pin is about 3.1 mm, the same for all four. The top's own
registers and the zone SRAM hang on the trunk and are balanced to the slices'
insertion. On the routed top a clock ECO stage resizes the tree's buffers
that ``flow/gubbio_mbf/clock_eco.tcl`` names, where the extracted arrivals
miss the budgets below: the west leg's last buffer, which drives slices 0 and
1, and the buffer ahead of the core reset synchronizer's leaf.

Inside the slice our own tree script balances the gated branches (delay line,
held sums and tables) to the free ones. Insertion and skew are the spread of
propagated clock arrivals at every flop and SRAM clock pin, measured flat by
our own script at each corner with extracted parasitics and without derates.
The derates are carried in the setup and hold checks.

.. list-table::
   :header-rows: 1

   * - insertion, PLL pin to every flop and SRAM, slow corner
     - budget
   * - ``u_core_clk_mux`` and the top trunk
     - 3.0 ns
   * - slice tree, clock pin to flops and SRAM
     - 2.5 ns
   * - margin
     - 0.5 ns
   * - total, against the limit
     - 6.0 ns

.. list-table::
   :header-rows: 1

   * - skew, flat
     - budget
   * - slices' clock pins, within each other
     - 0.15 ns
   * - inside a slice
     - 0.40 ns (0.25 ns until run 017)
   * - top registers and zone SRAM, from the slices' mean
     - 0.25 ns (0.2 ns until run 024)
   * - flat skew over every sink, the limit
     - 0.6 ns

The three shares were a split of the 0.6 ns until run 017. Since the slice's
share was raised to 0.40 ns, and the top's to 0.25 ns in run 024, they add
up to 0.8 ns, so each share and the flat skew are checked separately, and
the flat skew is the limit.

The share inside a slice was 0.25 ns. The slice's tree script balances it to
0.240 ns on placement parasitics (run 011), and the routed slice reads
0.355 ns at ss on its maximum-RC extraction (0.164 ns at ff) in every slice
clock report from run 014 to run 017h and in run 023. One attempt, leaves of
16 sinks within 60 um in place of 30 within 100, read 0.401 ns (run 017,
trial F). With the flat skew across both levels at 0.453 ns at ss and
0.173 ns at ff (run 017g, every slice's parasitics), the share was re-derived
from those figures as 0.40 ns. The 0.6 ns and 6.0 ns limits are unchanged.
The flat skew read 0.534 ns at ss and 0.212 ns at ff in run 017h. Run 023,
the build of commit 6cd4d4c from empty, reads 0.510 ns at ss and 0.233 ns at
ff in both modes, with the slice's share at 0.355 ns.

The share of the top's registers and the zone SRAM was 0.2 ns. In run
017h it was missed at ss, with the top registers 0.361 ns and the zone SRAM
0.261 ns from the slices' mean (0.127 ns and 0.104 ns at ff). Part of that
was a fault in the top's tree script: a regular expression took the slice
view's maximum clock tree path (2.435 ns at ss) for the mean of its minimum
and maximum (2.258 ns), so the top's sinks were balanced late. Commit
f05cd4d fixes the lookup. Run 022, the first build with the fix to reach
its clock report, had the top's sinks 0.13 ns early against the slices'
mean on the routed extraction (mean 4.453 ns against 4.583 ns at ss), where
the tree script's placement estimates had them 0.05 ns short of its target:
0.343 ns of share, and 0.712 ns of flat skew with the zone SRAM's clk0 late
on a route round the macro.

We then made one attempt at each part of the share. For the top's
registers, the tree script balances them 0.13 ns later than the slice pins'
mean and the slice insertion (``balance_offset``, commit 7a16a7c). In run
023 they read 0.183 ns at ss and 0.061 ns at ff. For the zone SRAM, whose
clock leaves sit beside its pins (commit 488d896), run 023 read 0.325 ns at
ss (clk0 4.927 ns, clk1 4.860 ns against the slices' mean of 4.602 ns). Its
branches are mostly delay cells, which the extraction leaves as estimated
while the wire-heavy branches come out faster, so the script now balances
its pins 0.11 ns before the slices' mean (``macro_balance_offset``, commit
4d4d1be). In run 024 the SRAM's pins read 0.031 ns at ss and 0.022 ns at
ff. The same run read the top's registers at 0.244 ns at ss (0.084 ns at
ff), with the same tree script as run 023. Their mean came 0.030 ns before
the slices' mean in run 024 and 0.053 ns after it in run 023, and their own
spread was 0.358 ns and 0.345 ns at ss (4.374 to 4.732 ns and 4.440 to
4.785 ns), so within one build the routed centre moves by about 0.08 ns and
a 0.2 ns share leaves the 0.35 ns spread only 0.05 ns for it.

The share was therefore re-derived from runs 023 and 024 as 0.25 ns: half
of the top registers' larger measured spread (0.179 ns) and half of the
movement of their centre between the two builds (0.042 ns), rounded up. The 0.6 ns flat skew and the 6.0 ns
insertion limits are unchanged and are judged on their own: run 024 reads
0.512 ns of flat skew at ss and 0.198 ns at ff in both modes, and 4.886 ns
of insertion at ss (5.140 ns in shift mode).

The trunk's 3.0 ns over 3.1 mm is about 1 ns a millimetre with the mux, at
the slow corner, a planning estimate. Run 023 measured 2.410 to 2.503 ns from
the PLL pin to the slices' clock entries at ss in functional mode. A slice's
registers are clocked about 2.5 ns after its clock pin, so at the top the
slices' clock pins and the top's port registers are far apart although the
registers behind them are balanced. The top's sign-off configuration lists
the slice clock pins as timing offsets for that reason, and flat timing of
both levels is the proof.

Port budgets
------------

Every port goes straight to or from a register. The south and east budgets
and that of ``line_start`` count from the pin of the clock that launches or
captures them outside the chip: the forwarded clocks ``sample_clkK`` and
``serial_clk`` and the ``ref_clk`` pin. The AHB and scan budgets count from
the mean clock arrival at the port registers. Every port is driven and loaded
as one ``sky130_fd_sc_hd__buf_4`` and 10 fF. Every budget has a minimum of
0 ns, so the port registers must also meet hold against data that changes at
the clock edge.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
     - registered at
   * - ``adcK_data`` (south)
     - ``sample_clkK``, at its pin
     - 4.4 ns in
     - slice K's pins
   * - ``sample_startK`` (south)
     - ``sample_clkK``, at its pin
     - 5.6 ns out
     - one register in the top, fanned out to the four pins
   * - ``sum*`` (east)
     - ``serial_clk``, at its pin
     - 5.6 ns out
     - ``out_stage``
   * - ``ahb_*`` (north)
     - ``hclk``, mean arrival
     - 12.5 ns in and out
     - ``ahb_slave``, both ways
   * - ``line_start`` (north)
     - ``ref_clk``, at its pin
     - 5.0 ns in
     - one register on ``ref_clk``, then ``zone_seq`` on ``core_clk``
   * - ``scan_*`` (west)
     - ``test_clk``, mean arrival
     - 16 ns in and out
     - the chain ends

``hresetn`` is released on an ``hclk`` edge, so it is timed as an input with
the AHB inputs' budget (12.5 ns, recovery and removal of the AHB slave's
flops). In functional mode nothing samples ``scan_out``, and the functional
SDC bounds it to one core period (12.5 ns). In run 023 this bound on
``scan_out[8]`` set the top's worst setup slack at ss (+0.520 ns at
sign-off), as a probe of one of the ECO passes found. In shift mode the data
outputs are bounded to one ``test_clk`` period (40 ns).

``sample_startK`` has no budget of its own among the limits. It takes that of
the sums, 5.6 ns out, since the ADC controller samples it with the same kind
of input stage as the serializer samples the sums. The project's sign-off
configuration gives that budget with the default reference, since only the
locked limits may say what a budget counts from; the functional SDC sets the
output delays against the ``sample_clkK`` pins, and sign-off times them there.

Each slice port gets a budget derived from the top's paths, written with the
slice's SDC and delivered with it.

Forwarded clocks and line start
-------------------------------

The ADCs and the serializer take the core clock from the block, because the
PLL has no feedback pin and the tree adds 1.9 ns at ff to 4.9 ns at ss between
the PLL and its sinks (1.867 ns and 4.927 ns of insertion in run 023's flat
clock report), a phase that nothing outside could know.

Each ADC group K gets ``sample_clkK`` on the south edge beside its bus, and
the serializer gets ``serial_clk`` on the east edge beside the sums. Each is
the core clock through a ``sky130_fd_sc_hd__dlclkp_4`` clock gate behind the
wrapper ``mbf_clock_forward`` (``u_sample_clk_gate0`` to
``u_sample_clk_gate3``, ``u_serial_clk_gate``). The gate of ``sample_clkK``
hangs on the branch of the trunk that clocks slice K, that of ``serial_clk``
on the trunk where it splits, above the top's own registers. The gates share
one enable, ``forward_enable`` from ``clk_rst``: the PLL's ``lock``
synchronized into the core domain by two flops (``u_forward_lock``), which
``lock`` clears at once when it falls, and forced off by ``test_mode``. So the
forwarded clocks stop low, without a short pulse, while the PLL is in reset
(``ref_rst_n`` clears the PLL's enable and the lock falls) or out of lock, and
in test mode, so that the clock muxes' switch does not leave the chip and
nothing outside samples the data outputs, which follow their shifting
registers there. ``core_rst_n`` and ``hresetn`` do not reach the enable, so
the forwarded clocks run through those resets. The ADC groups and the
serializer restart at the next ``sample_startK`` and ``sum_valid``.

The enable falls asynchronously, since a stopped PLL could not clock it
down. It does so only on a loss of lock, when the PLL's output is already out
of specification, and with ``test_mode``, which changes only while
``ref_rst_n`` holds the PLL off and the enable is already clear. A disabled
PLL is taken to end its output's high phase and stay low (Gubbio-MBF
integration notes, PLL), so the gates' last pulse is a full one. The lock
synchronizer is left out of the scan chains, as the reset synchronizers are
(Test, below).

In the SDC each forwarded clock is a generated clock on its output port, and
the port delays of ``adcK_data``, ``sample_startK`` and the sums name it. Its
arrival at the pin is set by the tree script against the registers it serves,
with placement parasitics and one corner at a time:

- ADC input hold at ff is the binding case on the south edge. Data launched
  at the ``sample_clkK`` pin (arrival A) with 0 ns of output delay must reach
  the slice's input register after that register's own clock (arrival L) and
  its hold time: A + d_in,min >= L + t_hold + 50 ps. Setup at ss leaves
  A - L <= 12.5 - 4.4 - 0.375 - d_in,max - t_setup, about 6 ns. The script
  sets A - L to 0.3 ns at ff, the slice registers' arrival taken as the slice
  clock pin's arrival and the slice view's insertion.
- Sum output hold at ff is the binding case on the east edge. The sums leave
  ``out_stage`` at L + t_cq + d_out and must not change before the
  serializer's hold at the ``serial_clk`` pin (arrival S, 0 ns of output
  delay): S <= L + t_cq + d_out,min - 50 ps. Setup at ss needs L - S <= 12.5 -
  5.6 - 0.375 - t_cq - d_out,max, about 3 ns with the 2 to 3 ns path across
  the top strip. The script sets S - L to -0.3 ns at ff.
- ``sample_startK`` leaves a top register balanced with the slices' registers,
  so against ``sample_clkK``, 0.3 ns later, its output hold needs some 0.3 ns
  of path beyond its clock-to-output, which the flow's hold repair adds.

``line_start`` is launched by the host on ``ref_clk``, the host's 20 MHz
reference for all eight ASICs, and registered on ``ref_clk`` at the north edge
(``line_start_ref``, 5.0 ns in against the ``ref_clk`` pin). ``core_clk`` is
a generated clock of ``ref_clk`` (multiply by 4) at ``u_pll/clk_out``, and the
PLL's views give its output's rising edge 0.0 ns (ss) to 0.1 ns (ff) after
its reference pin's: the PLL aligns its output to its reference at its own
pins. The transfer from ``line_start_ref`` into ``zone_seq`` is then a
synchronous path, launched on a reference edge and captured one core period
later, and setup at ss and hold at ff prove the one core edge that takes it on
every die and at every corner. Hold is the case to design for: the core tree
is 1.867 ns at ff (run 023) and the reference tree shorter, so the flow's
hold repair pads this path. Both checks of this transfer carry 0.5 ns of
uncertainty beyond the core clock's, for a PLL phase error or drift beyond
its views and its jitter. A line start launched before reference edge R is
registered at R, sampled by ``zone_seq`` at the core edge one core period
after R (edge L) and taken at L+1, whatever the corner.

The ADC controller no longer samples ``line_start``. ``zone_seq`` raises
``sample_start`` for one cycle six edges after it takes a line start, and the
port register puts it out on ``sample_start0`` to ``sample_start3`` one edge
later, at edge L+8, four core cycles before the slices capture row 0 of the
line's first frame at edge L+12. An ADC group that samples ``sample_startK``
high at rising edge n of ``sample_clkK`` drives row r of frame f of the new
line in the cycle that starts at edge n + 2 + 4f + r (Gubbio-MBF interface,
Samples and lines). The frame phase is thus decided once, inside the block.
A start is sent for every line start that ``zone_seq`` takes, whether or not
the line runs. A start is the rising edge of ``line_start_ref``, so
``line_start`` must stay high for at least one ``ref_clk`` period; a start
during the twelve-cycle lead of the last one is ignored and sends no
``sample_start``.

Test
----

There are ten scan chains, two in each slice and two in the top, shifted at
25 MHz on ``test_clk``. Our own scripts insert the chains after the floorplan
and stitch them by location after global placement. A lockup latch is placed
wherever a chain passes from one clock tree to another. No chain ends on a
synchronizer's first stage, because that flop must drive only the second
stage over a short wire to keep its resolution time. The reset synchronizers
and the forwarded clocks' lock synchronizer stay out of the chains: in test
mode their clears are gated off and their outputs held inactive, so they
have nothing to shift, and in the chains their first stages took scan data
straight behind a lockup latch or a scan port, which left hold misses in
run 016c. In functional mode ``scan_en`` is 0, so a chain's link from a
lockup latch into the next tree carries no data; the functional SDC bounds
those links like the other crossings and drops their hold check, and shift
mode times every link on ``test_clk``, in the flow and at sign-off alike.
The chain numbering is in Gubbio-MBF interface, Test mode.

Our own scripts cover what the sign-off command does not: the scan shift
simulation through every chain with the PLL model running, a four-state reset
simulation in which no control output is unknown, flat timing of both levels
with every slice's parasitics, clock insertion and skew across both levels,
slice utilization, the IR split, and a floorplan check in CI (utilization, the
PLL guard, pin sides, macro orientation, chains and routing layers). The
workload run of the bench reports ``element_ksps`` (20,000 expected) and
``latency_cycles`` (at most 16). In run 023 it reported 20,000 and 14.

Output saturation flags
-----------------------

The host programs a time-gain for each output and zone, and the register
SATURATION (Gubbio-MBF interface, Registers and table windows) shows it when
a gain drives an output into saturation. Bit j records that the time-gain
clipped output j in some frame since the bit was last cleared. The flags
live in the top logic, and the slice takes no part in them.

Detection
~~~~~~~~~

``tgc`` rounds each product to 21 bits (``rounded``, that is
(y x g + 128) >> 8 for the sum y and the gain g in Q4.8) and saturates it to
16 bits in the output register's cycle. Output j is clipped in a frame when
the rounded product lies outside -32768 to 32767, that is, when its bits
[20:15] are neither all zeros nor all ones, which is exactly when ``sat16``
puts 32767 or -32768 in place of it. For example y = 32767 and g = 256 give
32767 and no clip, and g = 257 gives 32895, which is clipped to 32767. An
output that equals 32767 or -32768 without clipping has those six bits equal
and sets nothing. ``tgc`` raises ``clipped[j]`` in the cycle in which
``scaled_valid`` loads that frame into the east output register, so the clip
belongs to the frame that ``sum_valid`` presents on the next cycle. Clips of
``y`` inside a slice, before the multiply, are not flagged.

Crossing
~~~~~~~~

The clips cross from ``core_clk`` to ``hclk`` in ``rsp_sync``, like the other
core events, and are reset like them: the fabric side only by ``hresetn``,
the core side by the core reset and held clear while the core sees the
fabric reset, with ``core_down`` masking the fabric side during a core reset.
Like ``pll_ctrl``, this part of a crossing unit therefore keeps its fabric side
through a core reset. Each output has a toggle of its own on the core side
(``clip_toggle_core[j]``), which changes at the edge that loads a clipped frame
into the east outputs. On the fabric side each toggle goes through three
flops (``g_clip_sync``) and is compared with the value seen one cycle before
(``clip_seen``). A difference is a one-cycle event that sets the bit of
CLIPPED. The functional SDC bounds the toggle to the first stage at 12.5 ns,
the core period, as for the other event toggles, and drops its hold check.

The fastest clip rate is one clip per output per frame, four core cycles or
50 ns, on all eight outputs at once. Frames stay four cycles apart across a
line start, so a toggle changes at most every 50 ns. With the path to the first stage between 0 and 12.5 ns long, each level
of the toggle is stable at the first stage for at least 37.5 ns, which is
longer than the ``hclk`` period of 25 ns with its setup and hold. So at least
one ``hclk`` edge samples every level with 6.25 ns to spare on either side
(12.5 ns with a short path), no change of a toggle is missed, and every change
becomes one event. This holds while ``hclk`` runs at its 25 ns period. With
``hclk`` stopped, or slower than about 37 ns, two clips of one output can
toggle there and back unseen. Eight toggles give eight independent crossings, so clips of
several outputs in one frame do not cancel. One toggle shared by the eight
outputs would change twice for two clips in one frame and show none.

A write of 1 to bit j clears it at the edge that ends the write's data
phase. The next value of the register is ``clip | (CLIPPED & ~clear)``, so an
event at that edge leaves the bit set, as for UNDERRUN and LATE_COMMIT. A read
returns the value after the edge that ends its address phase, as for every
register. A transfer answered with ERROR changes no register.

Latency
~~~~~~~

The toggle changes at core edge t, which loads the clipped frame into the east
outputs. Call h1 the first ``hclk`` edge after t that the first stage takes it
on, the first or the second edge after t (Crossing times, above). The third
stage holds the change after h3, the event is then present, and a read whose
address phase ends at h4 returns the bit set, as does every later read until
the bit is cleared. So h4 is the fourth or the fifth
``hclk`` edge after t, and a read that ends its address phase on the fifth edge
after t, 125 ns at most, always sees the clip. A read that ends its address
phase on the third edge after t or earlier never does. The same count gives
UNDERRUN and LATE_COMMIT, which cross the same way.

Resets
~~~~~~

CLIPPED and the fabric side of the crossing are reset by ``hresetn``. The core
toggles are reset by the core reset and held at 0 while the core sees the
fabric reset (``host_down``, two ``core_clk`` flops), as the other event
toggles are.

.. list-table::
   :header-rows: 1

   * - reset alone
     - flags
     - clips in flight
   * - ``hresetn``
     - cleared when it asserts, and 0 in a read in the first cycle after it
       ends
     - lost. Frames loaded into the east outputs while the core sees the
       fabric reset set nothing. ``host_down`` falls at the second, third or
       fourth core edge after ``hresetn`` rises (c2 to c4; its path is bounded
       to 25 ns with the port's 12.5 ns input delay), and the toggle can change
       from the next edge on. So clips of frames at c1 and c2 are never
       flagged, those at c3 and c4 may be, and those from c5 on always are
   * - ``core_rst_n``, or loss of PLL lock
     - kept, and still cleared by a write of 1
     - a clip whose event has not yet reached CLIPPED when the core reset is
       seen on the fabric side (``core_down``, two ``hclk`` flops) is lost,
       which can happen only within 75 ns before the reset. The toggles
       return to 0 with the core reset, and the fabric side masks that change
       with ``core_down``, which arrives one stage ahead of it. Every core
       reset, a loss of lock of any length included, lasts until the change
       has passed (Clocks, modes and resets, core reset length), so a core
       reset sets no flag
   * - ``ref_rst_n``
     - kept
     - ``pll_en`` falls at the first ``ref_clk`` edge after ``ref_rst_n``
       falls, the PLL drops ``lock`` at once and the core is reset, as for
       ``core_rst_n``. The controls return to their reset values and the PLL
       relocks after ``ref_rst_n`` rises

Gubbio-MBF design review
========================

Rows R1 to R14 come from a review of the architecture against the
requirements, made before design work. It worked concrete cases through the
architecture, recomputed its budgets and reported only faults that it could
show. Rows C1 to C6 come from a second review of the resets, the commit path,
the ports and the gain path, made after the interface was written. Neither
review has a run record; the rows below, committed with the first
specification, interface and integration notes, are their only record.
Gubbio-MBF specification and Gubbio-MBF interface carry every fix below.

The last column names the bench run or check that exercises each case. In
run 024 every bench run named there passed at the top's sign-off, on the RTL
and on the netlists (bench 17 of 17 items, gatesim 24 of 24), and every
sign-off check and own check named passed, the clock tree report against
the top's skew share as re-derived in that run (R12). In run 023 the clock
tree report had missed the zone SRAM's share. CI, with the floorplan
checks, passed on commit d734fe5. The project overview (Gubbio-MBF, section
Targets) keeps the figures. The bench run ``test=lock_pulse`` and the
structural check of ``hresetn`` races, ``make reset-race``, named below,
passed in run 027 on release 1.3's RTL and failed on release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - checked by
   * - R1
     - high
     - A reset of one domain cleared only its own side of ``cmd_fifo``,
       ``rsp_sync`` and the PLL control handshake. With both Gray pointers at
       13, ``hresetn`` alone put the write pointer back to 0, and the core read
       three stale entries, one of them a COMMIT. A read waiting in
       ``rsp_sync`` never got its acknowledge.
     - Either reset clears both sides of every crossing unit and the commit
       state, and each side is released through its own synchronizer. Table
       accesses get ERROR while either side is in reset, and each reset's
       minimum length covers the clocks that must see it. Since commit
       1f6c259 ``hresetn`` leaves the PLL control handshake as it is, so a
       write in flight completes, and only ``ref_rst_n`` clears it. The
       handshake takes a write from a flop without reset and a copy of the
       bus data one edge later, so a write that ``hresetn`` meets at the edge
       ending its data phase completes whole or is not made.
     - bench runs ``test=reset_core``, ``test=reset_fabric``,
       ``test=reset_ref``, ``test=reset_all``; ``make reset-race``
   * - R2
     - high
     - Nothing tied the frame phase to the ADC row order. A ``line_start``
       seen one cycle late made every frame mix rows of two sample instants,
       and a pulse four cycles long started four lines.
     - ``line_start`` acts on its rising edge, and row 0 is on the bus 12
       cycles after it. The ADC controller first kept this count from the
       same ``line_start``; since rows A1 and A2 it starts from
       ``sample_startK`` and does not see ``line_start``.
     - ``test=line_start``
   * - R3
     - high
     - The table SRAM's supply ring is on met3 and met4 inside the macro, under
       a met4 obstruction across its width, so a slice grid of met1 and met4
       left ``u_table`` without supply.
     - The slice grid adds met5 straps, which cross the SRAM and are the
       slice's supply pins. The top's met5 continues them at the same pitch.
     - slice sign-off checks grid, macros and ir
   * - R4
     - high
     - A table write after COMMIT stalled until the next swap, 8,000 wait
       states for a 200 us line, and for ever if no line started. A read
       queued behind COMMIT returned either line's data, by a race with the
       swap.
     - COMMIT sets COMMIT_PENDING. While it is set, table accesses get ERROR
       and the status registers stay reachable.
     - ``test=tables``
   * - R5
     - medium
     - A COMMIT that arrived one cycle after its ``line_start`` stayed pending
       and was applied to the next line, so every later line used the tables
       of the line before it.
     - COMMIT carries the low bits of its line's number. A late commit is
       dropped and flagged, and ``LINE_COUNT`` is readable for recovery.
     - ``test=tables``
   * - R6
     - medium
     - In scan shift the PLL controls took random values while the PLL ran,
       so ``lock`` fell, the core reset synchronizer cleared and the chains
       shifted out zeros. The controls were unconstrained in shift.
     - In test mode the reset pins and ``lock`` are gated off ahead of every
       synchronizer, and the PLL controls are held at fixed values at the PLL
       pins, under case analysis in the shift SDC.
     - scan shift simulation through every chain with the PLL model running,
       shift-mode timing
   * - R7
     - medium
     - Three-frame zones that move all 16 elements of A down three bins a
       zone count each element six times in one output. At full scale the
       sum is -49,152, which wraps a 16-bit delay line.
     - The delay line is wide enough to count an element at every tap
       (19 bits at ``BINS`` = 20), and S5 saturates to 16 bits.
     - ``test=zones``, full-scale sweep against the model
   * - R8
     - medium
     - A frame's sums reach ``tgc`` 11 cycles after S0. Gains switched with
       the slice tables scaled the last two frames of a zone with the next
       zone's gain, and gains held back 11 cycles were overwritten by the next
       fetch.
     - Gains wait in a pending register and move to the multipliers with the
       zone-change bit of the zone's first frame (extended by C5).
     - ``test=zones``
   * - R9
     - medium
     - A ``line_start`` near the end of a line cleared the held sums and the
       delay line before the last frames reached them. A host that waited out
       the 12 cycles before the first frame lost three frames a line, so
       96-frame lines sustained 96/99 of the rate, 19,394 ``element_ksps``.
     - The clear travels with the new line's first frame, whose delay-line
       stages load instead of adding, and those 12 cycles overlap the old line's
       last frames, so lines follow each other with no gap.
     - ``test=workload`` (``element_ksps`` of 20,000)
   * - R10
     - medium
     - The 54% utilization was taken before scan. Scan adds 11% of the logic
       area, and the tree and repair add 7 to 10 points, about 70% on four
       routing layers.
     - Utilization is measured on the placed slice with scan flops and taps,
       the slice estimate grows to about 730 x 900 um, and the slice reaches
       global route before the outline is fixed.
     - floorplan check in CI (utilization with scan flops and taps); the
       slice reached global route in run 006 and routed in run 011, from
       whose placement the outline was derived
   * - R11
     - medium
     - At the top the slices' clock pins are reached about 2.5 ns before the
       top's port registers, so the top failed the spread of port registers
       (500 ps) although flat timing was right.
     - The slice clock pins are listed as timing offsets in the top's
       sign-off configuration, and flat timing of both levels is the proof.
     - timing offsets in the top's sign-off configuration, flat timing
   * - R12
     - medium
     - The first skew split (0.2 ns between slices, 0.3 ns inside) left
       nothing for the top's registers, and the stock tree builder can leave
       about 300 ps between gated and free branches.
     - Skew and insertion are the spread of propagated arrivals at each
       corner without derates. The split is 0.15 ns between slice pins,
       0.25 ns inside a slice and 0.2 ns for the top's registers and zone
       SRAM, and our own script balances the gated branches. The slice's
       share was re-derived as 0.40 ns in run 017 and the top's as
       0.25 ns in run 024 (Gubbio-MBF specification, Clock plan).
     - the project's clock insertion and skew script at every corner. In
       run 023 every share passed except the zone SRAM's, 0.325 ns at ss
       against 0.2 ns; in run 024 insertion, flat skew and every share
       passed (zone SRAM 0.031 ns, top registers 0.244 ns against 0.25 ns)
   * - R13
     - medium
     - The size check allows 1.5 times the ``cells`` limit of 30,000, so it
       would pass a 45,000-cell slice that cannot fit the outline.
     - No change. The cell counts are estimates that synthesis settings alone
       move by half. The outline is protected by ``BINS``, set at trial
       synthesis to bring the slice nearest 15,000 cells, and by fixing the
       outline from the placed slice of the frozen RTL (run 011).
     - trial synthesis record in Run records (run 001); the slice
       synthesized to 15,182 cells in run 023
   * - R14
     - medium
     - With its SRAM placed R0 or MX a slice is at least 723 um wide, so the
       die is about 2.2:1, not 2:1.
     - No change of orientation, because turned by 90 degrees the SRAM's met4
       pins face edges where met4 can be reached only against its preferred
       direction. The die is kept as near 2:1 as the SRAM widths allow, does
       not grow, and was fixed from the placed slice of the frozen RTL.
     - floorplan check in CI (die area against the outline); the aspect
       ratio is not checked
   * - C1
     - high
     - A table write in the ``hclk`` cycle right after COMMIT got OKAY,
       because the pending flag came back from the core only after
       synchronization.
     - COMMIT_PENDING is set in the cycle in which the AHB slave accepts
       COMMIT, and cleared when the core reports the commit used or dropped,
       or by reset.
     - ``test=tables``
   * - C2
     - high
     - A reset of one domain cleared a crossing unit's side (FIFO pointer,
       commit state) asynchronously while the other side kept sampling it.
       ``ref_rst_n`` cleared the PLL controls at any ``ref_clk`` phase,
       against their 2 ns setup.
     - The foreign reset's assertion is synchronized into the running side
       through two flops, fewer than the three of the Gray pointers, so the
       running side stops first. The PLL control registers reset
       synchronously on ``ref_clk``.
     - ``test=reset_fabric``, ``test=reset_core``, ``test=reset_ref``,
       ``test=reset_all``
   * - C3
     - medium
     - The south and east ports have no clock outside the chip that matches
       the core clock at the port registers, and the PLL has no feedback pin,
       so the ADCs and the serializer cannot know the phase of the port
       registers across process corners.
     - Forwarded clocks: ``sample_clk0`` to ``sample_clk3`` on the south
       edge and ``serial_clk`` on the east edge, each a generated clock on
       its port, and the south and east budgets count from those pins
       (Gubbio-MBF specification, Forwarded clocks and line start; rows A1 to
       A5 and F1 to F9 below).
     - top sign-off timing of every forwarded-clock port at ss, tt and ff
       (met in run 023, slack 42 of 42 items) and the integrator's
       read-back at ss and ff (passed in run 023)
   * - C4
     - high
     - An AHB transfer in the first cycles after ``hresetn`` was released got
       OKAY and was lost, because the slave was still held by a
       synchronizer.
     - ``hresetn`` is released synchronously to ``hclk``, as AMBA requires,
       and resets the AHB slave directly, with recovery and removal timed.
     - ``test=reset_fabric``
   * - C5
     - medium
     - The single pending gain register was overwritten by the next zone's
       fetch before its own zone reached the multipliers.
     - Gains are fetched into a buffer, moved to the pending register at the
       zone change and moved to the multipliers with the zone-start bit.
     - ``test=zones``
   * - C6
     - medium
     - After a core reset, a ``line_start`` with no commit beamformed from
       tables that had never been written.
     - ``TABLES_VALID`` is cleared by the core reset and set by the first
       committed swap. While it is clear no line runs, and UNDERRUN is set.
     - ``test=tables``

Forwarded clocks and line start
-------------------------------

The forwarded clocks and the line start's new path (Gubbio-MBF
specification, Forwarded clocks and line start) were reviewed twice. Rows A1
to A5 come from the review of the architecture change that added them. Rows
F1 to F9 come from a review of that section of the specification against
the requirements, made before the RTL was changed, which looked for ways to
break it. Neither review has a run record; the rows below were committed
with the change itself (commit 5ef00b4).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - checked by
   * - A1
     - high
     - With ``line_start`` sampled on ``core_clk`` as an asynchronous input,
       a host edge 3.0 ns after the reference edge is taken at core edge 0 on
       an ss die and at edge 1 on an ff die, so two of the eight ASICs start
       a line a cycle apart.
     - ``line_start`` is registered on ``ref_clk`` at the north edge, and
       ``core_clk`` is a generated clock of ``ref_clk`` (multiply by 4) with
       the PLL's phase in its views, so the transfer into ``zone_seq`` is a
       timed path.
     - top sign-off setup at ss and hold at ff of ``line_start_ref`` to
       ``u_zone_seq`` (met in run 023); bench check of the core edge that
       takes each line start (every bench run)
   * - A2
     - high
     - The ADC controller and the block both sampled ``line_start``; at ff
       they could take it on different edges and read every frame's rows
       out of order for a whole line.
     - The ADC controller no longer samples ``line_start``: the block sends
       ``sample_startK``, registered and timed against ``sample_clkK``, four
       cycles before row 0.
     - bench: the ADC model starts a line only from ``sample_startK``;
       sign-off timing of ``sample_start*`` against ``sample_clk*`` (met in
       run 023)
   * - A3
     - medium
     - ``ref_rst_n`` or a loss of lock stops or unsettles the PLL output,
       which now also leaves the chip.
     - Each forwarded clock passes a clock gate whose enable is the lock
       synchronized into the core domain, cleared at once when lock falls;
       the clocks stop low and the ADC groups and serializer restart at the
       next start.
     - bench: forwarded clocks across a loss of lock and ``ref_rst_n``;
       four-state reset simulation
   * - A4
     - medium
     - The die-area goal was thought to fail the built die.
     - No change: the die is 3,232.00 x 1,406.87 um = 4,547,004 um2, under
       the goal of 4,547,100 um2.
     - top sign-off goals (passed in run 023, 3 of 3)
   * - A5
     - low
     - Switching ``test_mode`` makes the core clock mux put out a short
       pulse, and in shift mode the serializer would get a running clock.
     - The forwarded clocks' gates are forced off by ``test_mode``. The
       interface lets ``test_mode`` change only while all resets are
       asserted, when ``ref_rst_n`` has already disabled the PLL and cleared
       the enable.
     - scan shift simulation: the forwarded clocks stay low through test
       mode
   * - F1
     - high
     - The enable falls asynchronously when lock falls or ``test_mode``
       rises; a fall inside the gate latch's setup window before a clock
       edge can cut a high phase short.
     - Kept, with its reason: a stopped PLL cannot clock a synchronizer, so
       only an asynchronous clear stops the forwarded clocks on every loss of
       lock. A loss of lock means that the PLL's output is already out of
       specification, so a short pulse there adds no new failure; the ADC
       groups and the serializer restart at the next start. ``test_mode``
       changes only while ``ref_rst_n`` holds the PLL off, so the enable is
       already clear when it rises.
     - a known weakness, listed here and not removed; bench: forwarded
       clocks across ``ref_rst_n`` and a loss of lock
   * - F2
     - high
     - When ``ref_rst_n`` disables the PLL, its output might stop high or
       after a short high phase, whatever the gate's enable does.
     - The digital side assumes that the disabled PLL ends its high phase
       and stays low (Gubbio-MBF integration notes, PLL), and the model does
       so.
     - bench: forwarded clocks across ``ref_rst_n``, every high phase a
       full one
   * - F3
     - high
     - The line start's capture edge rests on the PLL phase that our own
       views state; a later PLL edge by more than the hold margin moves a
       line by one core cycle on one ASIC.
     - The transfer from ``ref_clk`` to ``core_clk`` carries 0.5 ns more
       setup and hold uncertainty in the SDC, beyond the views' 0.0 to
       0.1 ns, and the PLL's phase bound is stated in the integration notes
       for the analog team to confirm.
     - top sign-off setup and hold of that transfer with the extra
       uncertainty (met in run 023)
   * - F4
     - high
     - A loss of lock in the middle of a line leaves the core running on an
       unlocked clock and the serializer seeing a restart mid-line.
     - The core reset is asserted while the raw lock is low and released on
       the twelfth core edge after lock rises, so every loss of lock, however
       short, resets the core for more than 137.5 ns, longer than the
       minimum length of ``core_rst_n``. The fabric side sees it, clears its side of the
       command FIFO and masks the cleared toggles and LINE_COUNT, so no old
       command runs again. The line ends, ``sum_valid`` and ``TABLES_VALID``
       clear, and no line runs until the host loads and commits tables again.
     - ``test=reset_pll_wait``; ``test=lock_pulse`` (lock dropped for 1 to
       200 ns at several phases to ``hclk``, checks that nothing replays and
       that TABLES_VALID stays 0)
   * - F5
     - medium
     - ``line_start``'s width and spacing were undefined; a second start in
       the lead could re-phase the ADCs while row 0 is captured.
     - A start is the rising edge of ``line_start_ref``; a start in the
       lead is ignored and sends no ``sample_start``. A start during a line
       begins the next line, and the ADCs re-phase with it by design. The
       interface states a minimum pulse of one ``ref_clk`` period.
     - ``test=line_start``
   * - F6
     - medium
     - A core reset released during a ``line_start_ref`` pulse could take a
       start out of step if the edge detector's history resets to 0; an
       asynchronous reset cuts ``sample_start`` or ``sum_valid`` mid-cycle.
     - The history flops reset to 1, so a pulse already high at release is
       not a start. A reset is an abort: the ADC groups and serializer
       restart at the next start, so a cut pulse there is accepted.
     - ``test=reset_core``; four-state reset simulation
   * - F7
     - medium
     - With the PLL bypassed, lock at 0 or unknown could hold the lock
       synchronizer cleared and break a chain through it; port registers
       on the chains toggle the sums and ``sample_start`` in shift mode.
     - The reset synchronizers and the lock synchronizer stay out of the
       chains, and their clears are gated off in test mode. Scan data does
       reach the data outputs in shift mode; only the forwarded clocks are
       held low, and nothing outside samples data without them.
     - scan shift simulation through all ten chains
   * - F8
     - medium
     - The requirements name neither the forwarded clocks nor
       ``sample_start``, and give the 4.4 ns and 5.6 ns budgets without a
       reference clock.
     - The ports and the budgets' reference come from the architecture
       change and the specification's limits, which fix those names; the
       interface states what the ADC controller and the serializer must do
       with them.
     - Gubbio-MBF interface, Ports of gubbio_mbf
   * - F9
     - low
     - The ADC sampling phase differs between ASICs by their clock
       insertion, and the duty cycle at the pins is not stated.
     - Stated in Gubbio-MBF integration notes, ADCs and line start: the
       phase follows each chip's clock insertion and the duty cycle is the
       core clock's. No arrival figure is given there, because no run
       record gives the arrival at each pin; the hand-off Liberty carries
       it as each forwarded clock's arc from ``ref_clk``.
     - top sign-off timing of the forwarded-clock ports (met in run 023)


Output saturation flags
-----------------------

Rows E1 to E3 come from the review of the architecture change that added the
SATURATION register. Rows S1 to S11 come from a review of that section of the
specification and of the interface, given with the requirements only to a
reviewer who had no part in the change. Its fixes are in both documents. The
bench rows name the run ``test=saturation`` of the top's bench, which passed
in run 025 on release 1.2's RTL. Release 1.3 is laid out from its RTL as a
whole, and rows E1, E2 and S10, which concerned building the register into a
routed top, state how release 1.3 meets them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - checked by
   * - E1
     - medium
     - The read path's logic in front of 42 released registers
       (``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp`` and the slave's
       one-hot state) changes. Copying the new cones leaves the old ones
       driving nothing, and removing them, or moving a cell in legalization,
       fails the frozen placement.
     - Release 1.3 is laid out from its RTL as a whole, so no released cell
       is kept and the case does not arise.
     - not checked, since the case does not arise
   * - E2
     - medium
     - The new registers come from synthesis as plain flops after the chains
       were stitched, and the interface's count of flops outside the chains
       would no longer hold.
     - In release 1.3 our own scripts insert and stitch the chains with these
       registers as with every other, so only the 16 flops of the reset and
       lock synchronizers stay outside them (Gubbio-MBF interface, Test
       mode).
     - ``make scan-sim`` and ``make top-floorplan`` (chains) on the final
       databases
   * - E3
     - low
     - A toggle shared by several outputs would cancel two clips of one
       frame. One toggle per output, changing at most every 50 ns, loses
       nothing.
     - The specification shows the scheme against the fastest clip rate.
     - bench ``saturation``: clips on one output in every frame and on all
       eight at once, 55 clears a pass, each followed by the bit set again
   * - S1
     - medium
     - After ``hresetn`` rises, ``host_down`` can fall at the second, third or
       fourth core edge, so a clip at the third edge can be flagged and one at
       the fourth lost, against "three core cycles".
     - The interface counts core edges: never flagged at the first two, may
       be at the third and fourth, always from the fifth.
     - bench ``saturation``, ``hresetn`` rounds. The bench expects the bit at
       the fourth edge, which the RTL meets with no wire delay; that is
       stricter than the interface
   * - S2
     - medium
     - A loss of lock shorter than one ``hclk`` period resets the core side
       but can end before ``core_down`` rises, so a toggle left at 1 sets
       CLIPPED without a clip. UNDERRUN and LATE_COMMIT cross the same way.
     - The core reset is released on the twelfth core edge after lock rises,
       so every loss of lock resets the core for more than 137.5 ns.
       ``core_down`` rises and masks the cleared toggles until they have
       arrived (Gubbio-MBF specification, Clocks, modes and resets), so no
       flag is set without its event.
     - ``test=lock_pulse``
   * - S3
     - medium
     - The interface gave two to three cycles for every status flag, while
       CLIPPED, UNDERRUN and LATE_COMMIT cross the same way in four or five.
     - The interface gives each source's lag in ``hclk`` edges.
     - bench ``saturation``, latency rounds (CLIPPED only)
   * - S4
     - medium
     - The edge at which a write-one-to-clear acts, and the read point, were
       not given, so a clip in the clearing write's cycle had no defined
       outcome.
     - A read returns the value after the edge that ends its address phase,
       a write acts at the edge that ends its data phase, and an event at
       that edge wins.
     - bench ``saturation``, clear in the clip's cycle (24 rounds)
   * - S5
     - medium
     - The effect of ``ref_rst_n`` on the flags could not be derived.
     - ``pll_en`` falls at the next ``ref_clk`` edge, the PLL drops ``lock``
       and the core is reset, as for ``core_rst_n``.
     - bench ``saturation``, ``ref_rst_n`` rounds
   * - S6
     - low
     - The specification's latency derivation could give the sixth edge.
     - The derivation counts from the first edge that the first stage can
       take, which gives the fourth or fifth.
     - bench ``saturation``, latency rounds
   * - S7
     - low
     - The effect of a transfer answered with ERROR was not stated.
     - It changes no register.
     - bench ``saturation``, register access (byte, halfword and doubleword
       writes of 0x0014)
   * - S8
     - low
     - "A larger product" could be read as y x g before the shift.
     - A clip is a rounded product (y x g + 128) >> 8 outside -32768 to
       32767.
     - bench ``saturation``, rounding limits (exactly 32767 and -32768 set
       nothing, 32768 and -32769 set the bit)
   * - S9
     - low
     - The proof needs ``hclk`` running at 25 ns.
     - Stated in both documents.
     - not tested: the bench's ``hclk`` never stops
   * - S10
     - low
     - The ECO had no named constraints, configuration or clock connection.
     - In release 1.3 the functional SDC bounds the clip crossing with the
       other crossings, the top's sign-off configuration lists it, and the
       clock tree is built with these registers as with every other.
     - top sign-off timing, ``make flat-timing`` and ``make clock-tree`` on
       the final databases
   * - S11
     - low
     - The specification said every crossing unit is reset on both sides,
       while the clip crossing's fabric side keeps through a core reset.
     - The specification states the clip crossing's resets.
     - bench ``saturation``, ``core_rst_n`` rounds

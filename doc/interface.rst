Gubbio-MBF interface
====================

This document gives what is seen at the ports and in the registers of
``gubbio_mbf`` and of its partition ``mbf_slice``. It is written so that the
block can be verified from it alone. Times are in core clock cycles (12.5 ns)
unless a clock is named.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - use
   * - ``ref_clk``
     - 20 MHz
     - PLL reference and PLL control registers
   * - ``hclk``
     - 40 MHz, asynchronous to ``ref_clk``
     - AHB-Lite slave and its registers
   * - ``test_clk``
     - 25 MHz
     - every flop while ``test_mode`` is 1
   * - (internal) ``core_clk``
     - 80 MHz, four times ``ref_clk``, locked to it by the PLL
     - PLL output, clocks the datapath and tables and all south and east
       port registers, and takes ``line_start`` from its ``ref_clk`` register
   * - ``sample_clk0`` to ``sample_clk3`` (out)
     - 80 MHz, ``core_clk`` forwarded
     - clock of ADC group K: it launches ``adcK_data`` and takes
       ``sample_startK``
   * - ``serial_clk`` (out)
     - 80 MHz, ``core_clk`` forwarded
     - clock of the cable serializer: it takes the sums and ``sum_valid``

The forwarded clocks run whenever the PLL is enabled and locked, through
``core_rst_n`` and ``hresetn``. They stop low, ending a full high phase, while
the PLL is in reset or out of lock, and in test mode. After a stop the ADC
groups wait for the next ``sample_startK`` and the serializer for the next
``sum_valid``.

Every reset is active low and may be asserted at any time. The core clock is
taken from the PLL, so it runs only while the PLL is enabled and locked.
``hclk`` must run continuously at its 25 ns period. Stopping or gating it is
not supported, because a loss of lock or core reset while it is stopped is
not seen by the fabric side.

.. list-table::
   :header-rows: 1

   * - reset
     - release
     - what it resets
     - minimum length
   * - ``hresetn``
     - synchronous to ``hclk`` (AMBA rule), used directly by the AHB slave
     - AHB slave and registers, both sides of the command FIFO, the read
       response path and the commit state; the PLL control handshake is kept
       (below)
     - 4 ``hclk`` periods (100 ns)
   * - ``core_rst_n``
     - any time; twelve-flop synchronizer on ``core_clk``, released on the
       twelfth core clock edge after the request ends
     - everything on ``core_clk`` (slices, sequencer, fetch, loader, time-gain,
       outputs), both sides of the command FIFO and read response path, and
       the commit state
     - 4 ``hclk`` periods (100 ns), with ``core_clk`` running
   * - ``ref_rst_n``
     - any time; two-flop synchronizer on ``ref_clk``
     - both sides of the PLL control handshake; the PLL controls return to
       their reset values on a ``ref_clk`` edge, so the PLL loses lock and the
       core is reset as below
     - 3 ``ref_clk`` periods (150 ns)

The core reset is also asserted, asynchronously, while the PLL's ``lock``
output is low. Whether ``core_rst_n`` or ``lock`` asserts it, it is released
on the twelfth core clock edge after the request ends, so every core reset
lasts more than eleven core periods (137.5 ns) of running core clock, longer
than the minimum length of ``core_rst_n`` (100 ns), however short the
request. A loss of lock of 1 ns therefore resets the core as a ``core_rst_n`` pulse of the minimum
length does, and ``STATUS.CORE_READY`` reads 0 for a while. After ``lock``
rises, the core leaves reset twelve core clock edges later. A reset of
``ref_rst_n`` therefore also resets the core until the PLL has locked again.
The PLL's behavioural model locks on the 64th ``ref_clk`` edge after
``pll_en`` rises (3.2 us); the lock time of the analog design is not stated
and is listed for the analog team to confirm in Gubbio-MBF integration
notes, PLL.

A reset of one domain alone is seen as follows.

* ``hresetn`` alone: the registers return to their reset values, except the
  PLL controls, which are owned by the ``ref_clk`` side and stay as they were.
  TABLES_VALID, PLL_LOCK and LINE_COUNT read 0 after the release and then
  their live values, on the edges given in Registers and table windows
  counted from the release. CORE_READY shows the core's state from the first
  read. A PLL_CTRL write whose handshake is in flight completes: PLL_BUSY
  stays 1 until the ``ref_clk`` side has taken the value, and a new PLL_CTRL
  write waits for it. A PLL_CTRL write that ``hresetn`` meets at the edge
  ending its data phase either completes whole or is not made.
  Table writes queued in the command FIFO and not yet written are discarded,
  and so is a COMMIT that is queued or held in the core. A table write that
  completed 50 ns or more before ``hresetn`` asserts is written, and a later
  one may be discarded. The core keeps beamforming with its current tables,
  and ``line_start`` keeps working.
* ``core_rst_n`` alone (or loss of lock): the sequencer stops, ``sum_valid``
  goes low, and the table state is cleared: ``TABLES_VALID`` is 0, the current
  half is 0 and the next half 1, COMMIT_PENDING is cleared. Table writes and
  a COMMIT queued in the command FIFO are discarded, and none of them is
  carried out after the reset. The SRAM contents are kept but are not
  trusted, so a table set must be loaded and committed again. The register
  file on ``hclk`` keeps its values. An UNDERRUN, LATE_COMMIT or clip event
  less than 75 ns before the core reset asserts may be lost.
* ``ref_rst_n`` alone: the PLL control registers return to their reset values
  (``PLL_EN`` = 1, so the PLL relocks) and the core is reset while ``lock`` is
  low.

While the command FIFO, the read response path or the commit state is in reset
on either side, table reads and writes and COMMIT writes get an ERROR
response, and PLL_CTRL writes get an ERROR response while the PLL control
handshake is in reset (``ref_rst_n``). Register reads and the other register
writes complete normally. The fabric side learns of a core or reference
reset through two flops, so a table write, COMMIT or PLL_CTRL write whose
address phase ends before the fourth ``hclk`` edge after the reset asserts
can still get OKAY, and the reset then discards it. A table read that has
not completed when the fabric side learns of a core reset gets ERROR. While
the core is in reset, ``line_start`` and the samples are ignored and
``sum_valid`` is 0.

A reset released in one domain only ends after the other domain of each
crossing unit has also seen it: ``STATUS.CORE_READY`` rises on the edges
given in Registers and table windows after the core side has left reset, and
table accesses are accepted from the next transfer on.

Test mode
---------

``test_mode`` is static. It changes only while all three resets are asserted
and ``ref_rst_n`` has been low for at least its minimum length (150 ns), when
the PLL has stopped. With ``test_mode`` = 1 every flop is clocked by
``test_clk`` through the three clock multiplexers, the reset pins and
``lock`` are gated off ahead of their synchronizers, and the PLL controls are
held at ``pll_en`` = 0, ``cp_trim`` = 0 and ``vco_band`` = 0 at the PLL pins.
``scan_en`` = 1 shifts the ten chains. The 16 flops of the core reset
synchronizer (twelve), the reference reset synchronizer (two) and the forwarded
clocks' lock synchronizer (two) are in no chain. In test mode their outputs
are held inactive. ``sample_clk0`` to ``sample_clk3`` and ``serial_clk`` stay
low throughout test mode, while the data outputs follow their shifting
registers.

.. list-table::
   :header-rows: 1

   * - chain
     - scan_in / scan_out bit
     - contents
   * - 0, 1
     - 0, 1
     - top logic
   * - 2 + 2k, 3 + 2k
     - 2 + 2k, 3 + 2k
     - partition ``u_slice{k}``, k = 0 to 3

Ports of ``gubbio_mbf``
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - edge
     - description
   * - ``adc0_data[79:0]`` to ``adc3_data[79:0]``
     - in
     - sample_clk0 to sample_clk3
     - south
     - samples of partitions 0 to 3, eight 10-bit two's-complement lanes
       (lane l in bits 10l+9 to 10l), launched by ADC group K on
       ``sample_clkK``: valid from 4.4 ns after its rising edge at the pin
       until that edge of the next cycle
   * - ``sample_clk0`` to ``sample_clk3``
     - out
     - (forwarded ``core_clk``)
     - south
     - clock of ADC group K, in the channel beside slice K's bus
   * - ``sample_start0`` to ``sample_start3``
     - out
     - sample_clk0 to sample_clk3
     - south
     - start of a line for ADC group K, high for one cycle (Samples and
       lines); it may change from the rising edge of ``sample_clkK`` at the
       pin and is stable from 6.9 ns after it, 5.6 ns before the next
       edge, until that edge
   * - ``sum0_data[15:0]`` to ``sum7_data[15:0]``
     - out
     - serial_clk
     - east
     - beamformed and gain-scaled sums, two's complement. Sum 2k is
       subaperture A of partition k, sum 2k+1 its subaperture B. They may
       change from the rising edge of ``serial_clk`` at the pin and are
       stable from 6.9 ns after it, 5.6 ns before the next edge, until that
       edge
   * - ``sum_valid``
     - out
     - serial_clk
     - east
     - high for one cycle when new sums are presented; the sums hold their
       value until the next ``sum_valid`` or a core reset, which clears them
   * - ``serial_clk``
     - out
     - (forwarded ``core_clk``)
     - east
     - clock of the cable serializer, among the sum pins
   * - ``line_start``
     - in
     - ref_clk
     - north
     - start of a receive line from the host, launched on ``ref_clk``:
       valid from 5.0 ns after its rising edge at the pin until that edge of
       the next period. Acts on its rising edge and must stay high for at
       least one ``ref_clk`` period
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - hclk
     - north
     - AHB-Lite slave inputs, valid from 12.5 ns after the ``hclk`` edge
       (counted from the mean clock arrival at the port registers) until
       the next edge
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - hclk
     - north
     - AHB-Lite slave outputs, each driven straight from a flop, stable
       from 12.5 ns after the ``hclk`` edge (counted as for the inputs)
       until the next edge
   * - ``hclk``, ``hresetn``, ``core_rst_n``, ``ref_clk``, ``ref_rst_n``
     - in
     -
     - north
     - clocks and resets; ``hresetn`` is released on an ``hclk`` edge and
       timed as the AHB inputs are
   * - ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in[9:0]``
     - in
     - test_clk
     - west
     - scan; ``scan_in`` valid from 16 ns after the ``test_clk`` edge
       (counted from the mean clock arrival at the port registers)
   * - ``scan_out[9:0]``
     - out
     - test_clk
     - west
     - scan; stable from 24 ns after the ``test_clk`` edge, 16 ns before the
       next edge, counted as for ``scan_in``

The PLL supplies ``VDDA`` and ``VSSA`` are pins of the layout on the north
edge and are not ports of the RTL.

Samples and lines
-----------------

A line begins at a rising edge of ``line_start``, which the block registers
on the ``ref_clk`` edge R that follows it. The core clock edge one core period
after R, edge L, samples it, and the block counts from there for every die
and corner. Four core cycles before the line's first frame the block raises
``sample_start0`` to ``sample_start3`` for one cycle, from edge L+8. An ADC
group that samples ``sample_startK`` high at rising edge n of ``sample_clkK``
drives row r of frame f of the new line in the cycle that starts at its
edge n + 2 + 4f + r; the block captures row 0 of the first frame at core
edge L+12, rows 1, 2 and 3 at L+13, L+14 and L+15, and every later frame four
cycles after the previous one. The ADC controller does not see
``line_start``.

In frame phase p (0 to 3) lane l of partition k carries

* for l = 0 to 3, element 4p + l of subaperture A (elements 0 to 15),
* for l = 4 to 7, element 16 + 4p + (l - 4) of subaperture B
  (elements 16 to 31).

Holding ``line_start`` high starts one line. A rising edge that comes while
a line start is still pending (less than 12 cycles after edge L) is ignored,
not counted and sends no ``sample_start``.

The line runs through zones 0, 1, 2 and so on, each of the length in frames
given by the zone table. It ends after zone 31, or before the first zone
whose length is 0. A length of 1 or 2 is taken as 3, because the next zone's
table is fetched during the current zone. After the last zone ``sum_valid``
stays low until the next line begins. A new line ends the previous line at
its own first frame boundary (edge L+12), so lines can follow each other with
no gap. A frame of the old line that is not complete at that boundary is
dropped.

Beamforming
-----------

Each element has a table byte for each zone: bit 7 enables the element,
bits 4:0 give its bin, bits 6:5 are ignored. A disabled element, or a bin
code at or above ``BINS`` (14 in this design, readable in ``ID``), contributes
nothing.

For one subaperture, let x(e, n) be the sample of element e in frame n, and
let the bin sum of bin b in frame n be

  s(b, n) = sum of x(e, n) over enabled elements e whose bin in the zone of
  frame n is b.

The output of frame n of a line is

  y(n) = sum over b = 0 to BINS-1 of s(b, n - b),

where s(b, m) is 0 for a frame m before the line's first frame. Bin b is
therefore delayed by b frames, and bin 0 has no programmed delay. y is
computed without overflow and then saturated to the 16-bit range
(-32768 to 32767).

The time-gain multiply gives for output j (0 to 7)

  out(j, n) = sat16( (y_j(n) * g_j(z) + 128) >> 8 ),

where g_j(z) is the 12-bit unsigned gain (Q4.8, 0 to 4095/256) of output j
for the zone z of frame n, the shift is arithmetic and sat16 saturates to
-32768 to 32767.

Latency: if row 0 of frame n is on the south pins in the cycle that ends
with core clock edge E, ``sum_valid`` and out(n) are presented in the cycle
that begins with edge E+13. We count this as 14 cycles (``latency_cycles``),
against a limit of 16, and it does not depend on the programmed delays.

Throughput: one frame of 8 outputs every four cycles, so each element is
sampled at 20 MS/s with no gap between lines.

Tables
------

Each partition table SRAM (512 x 32) holds two halves of 32 zones, eight
words a zone. Word w of a zone holds elements 4w to 4w+3, byte i (bits 8i+7
to 8i) for element 4w+i. The SRAM word address is {half, zone[4:0], w[2:0]}.

The zone SRAM (256 x 32) holds two halves of 32 zones, four words a zone,
at {half, zone[4:0], w[1:0]}:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - contents
   * - 0 to 2
     - 96-bit vector {word 2, word 1, word 0}
     - gain of output j in bits 12j+11 to 12j, j = 0 to 7
   * - 3
     - 15:0
     - zone length in frames; 0 ends the line before this zone
   * - 3
     - 31:16
     - reserved, write 0

Double buffering
----------------

Each SRAM has a current half, read by table fetch, and a next half, which the
host writes and reads through the table windows. The host loads a line's
tables into the next half, then writes COMMIT with the low eight bits of the
number of the line that is to use them. The line number of a line is
``LINE_COUNT`` + 1 at its start; ``LINE_COUNT`` counts every accepted rising
edge of ``line_start`` since core reset, as a 16-bit wrapping count.

COMMIT sets ``COMMIT_PENDING`` in the cycle in which the AHB slave accepts it.
The COMMIT then travels through the command FIFO behind every table write
before it. When it reaches the core, its tag t is compared with the number N
of the next line (``LINE_COUNT`` + 1):

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - (t - N) mod 256 = 0
     - held until the next line start
   * - 1 to 127
     - held; the lines before that line reuse the current tables
       and each sets ``UNDERRUN``
   * - 128 to 255 (the line has already started)
     - dropped, ``LATE_COMMIT`` set, ``COMMIT_PENDING`` cleared

At each accepted line start, with N its line number:

.. list-table::
   :header-rows: 1

   * - state
     - outcome
   * - commit held with t = N mod 256
     - halves swap, ``TABLES_VALID`` set, ``COMMIT_PENDING`` cleared, the line
       runs with the new tables
   * - no commit for N, ``TABLES_VALID`` = 1
     - ``UNDERRUN`` set, the line runs with the current tables again
   * - no commit for N, ``TABLES_VALID`` = 0
     - ``UNDERRUN`` set, no line runs and ``sum_valid`` stays low, but the line
       is counted

A COMMIT or table write reaches the core at most 75 ns after the ``hclk``
edge that ends its data phase. A COMMIT that completes at least 75 ns before
edge L, 62.5 ns before the ``ref_clk`` edge R that registers the line start,
is used by that line start, and one that completes less than 50 ns before L
is late. A COMMIT that reaches the core in the cycle that begins at edge L is
judged after that line start, so it is late if its tag names that line.

While ``COMMIT_PENDING`` is set, table reads and writes and a further COMMIT
get an ERROR response, so the bus is never held. The status registers stay
reachable.

Between L and L+12 the new line's zone 0 is fetched into the partitions'
shadow tables. In that time the old line makes no zone change after the one
whose first row is captured at L+1, if any. It runs on in the zone that it has
then, until that zone's last frame or until L+12, whichever comes first, and
produces no frame after it. A host that starts each line 12 cycles before the
end of the previous line's last zone therefore gets lines with no gap.

Within a line, the next zone is fetched at the start of each zone, and the
zone's gains wait in a fetch buffer, move to a pending register at the zone
change and to the multipliers when that zone's first frame reaches them, so
every frame is scaled by its own zone's gains.

Registers and table windows
---------------------------

Addresses are byte offsets on ``ahb_haddr[15:0]``. Registers take word
transfers only (``ahb_hsize`` = 2); any other size gets ERROR. Writes to
read-only registers and fields are ignored. An address that is not listed
gets ERROR. Bits that the table does not list read 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
     - reset
   * - 0x0000
     - ID
     - RO
     - [31:16] 0x4D42, [15:8] version 0x03, [7:0] ``BINS``
     - 0x4D42_030E
   * - 0x0004
     - STATUS
     - RO, W1C
     - [0] COMMIT_PENDING, [1] TABLES_VALID, [2] CORE_READY, [3] PLL_LOCK,
       [4] PLL_BUSY (RO); [8] UNDERRUN, [9] LATE_COMMIT (sticky, write 1 to
       clear)
     - 0
   * - 0x0008
     - COMMIT
     - WO; reads give the last tag written
     - [7:0] TAG
     - 0
   * - 0x000C
     - LINE_COUNT
     - RO
     - [15:0] number of accepted line starts since core reset
     - 0
   * - 0x0010
     - PLL_CTRL
     - RW
     - [0] PLL_EN, [6:4] CP_TRIM, [9:8] VCO_BAND
     - 0x0000_0141
   * - 0x0014
     - SATURATION
     - RO, W1C
     - [7:0] CLIPPED, bit j for output j (sticky, write 1 to clear); [31:8]
       read 0
     - 0
   * - 0x1000 to 0x11FC
     - ZONE_TABLE
     - RW, next half
     - word {zone[4:0], w[1:0]} at offset 0x1000 + 4 x index
     -
   * - 0x2000 to 0x2FFC
     - SLICE_TABLE
     - RW, next half
     - partition k at 0x2000 + 0x400 k, word {zone[4:0], w[2:0]} at
       4 x index
     -

TABLES_VALID, CORE_READY, PLL_LOCK, LINE_COUNT, UNDERRUN, LATE_COMMIT and
CLIPPED come from other clock domains and are synchronized to ``hclk``. Counted
in ``hclk`` rising edges after the source changes, a read whose address phase
ends on the given edge or later sees the change: TABLES_VALID, CORE_READY and
PLL_LOCK (two flops) on the third or fourth edge, LINE_COUNT (a Gray code
through three flops) on the fourth or fifth, and UNDERRUN, LATE_COMMIT and
CLIPPED (event toggles through three flops) on the fourth or fifth. For a
line start, TABLES_VALID, UNDERRUN and the use of a held COMMIT change at
core edge L+1, and LINE_COUNT at L+2. A read returns the register's value
after the edge that ends its address phase, and a write takes effect at the
edge that ends its data phase. A transfer answered with ERROR changes no
register. A core reset returns LINE_COUNT to 0 on the edges of CORE_READY,
the third or fourth.

Release 1.2 added SATURATION. In release 1.1 (ID version 0x01) an access to
0x0014 gets ERROR.

CLIPPED bit j is set when the time-gain saturated output j in any frame since
the bit was last cleared, that is, when the rounded product (y x g + 128) >> 8
of the partitions' sum y and the gain g (Q4.8) lay outside -32768 to 32767 and
``sumj_data`` carried 32767 or -32768 in its place. An output that equals 32767 or
-32768 without saturating sets nothing. Saturation of the sums inside a
partition, before the time-gain, is not flagged. No clip is lost while the
block is out of reset and ``hclk`` runs at its 25 ns period, even with a clip
on every output in every frame. A write of 1 to a bit clears it at the edge
that ends the write's data phase, and a clip that reaches the register at
that edge leaves it set.

The latency of a clip is four to five ``hclk`` cycles. Take t as the
``core_clk`` edge at which the clipped frame's sums and ``sum_valid`` change.
A read whose address phase ends on the fifth ``hclk`` rising edge after t, or
later, returns the bit set, and one that ends on the fourth may. A read that
ends on the third edge or earlier returns the value from before the clip.
Since a read's data appear in its data phase, the bit shows on
``ahb_hrdata`` one cycle later.

Resets act on SATURATION as follows. ``hresetn`` clears it, and a read in the
first cycle after ``hresetn`` rises returns 0. Clips of frames that leave the
time-gain while ``hresetn`` is low are not flagged. Counting ``core_clk``
edges after ``hresetn`` rises, clips of frames at the first two edges are never
flagged, those at the third and fourth may be, and those from the fifth on
always are. ``core_rst_n`` and loss of lock, and ``ref_rst_n`` through them
(``pll_en`` falls at the next ``ref_clk`` edge, and the PLL drops ``lock``),
leave the flags as they are, and the bits can still be read and cleared. A
core reset sets no bit, because every core reset, a loss of lock of any
length included, lasts at least the minimum length. Clips lost at a core
reset are given under ``core_rst_n`` alone in Clocks and resets.

Table windows take byte, halfword and word writes, which write only the
addressed bytes, and reads of any size, which return the whole word. A table
write is posted: it completes with no wait state while the command FIFO has
room, and with wait states while it is full. A COMMIT is queued the same way
and waits while the FIFO is full. The command FIFO holds four entries, and
the fabric side sees an entry freed three or four ``hclk`` edges after the
core takes it, so table writes back to back get two to four wait states
after every four. A table read completes with wait states once the word has
been read from the SRAM and returned to ``hclk``. Accesses are carried out in
order, so a read after a write to the same word returns the written data.

A PLL_CTRL write completes at once and is carried to the ``ref_clk`` side by
a handshake, during which PLL_BUSY is 1. A second PLL_CTRL write during the
handshake gets wait states until it ends. The PLL pins change on a
``ref_clk`` edge, at most 275 ns after the edge that ends the write's data
phase. A read whose address phase ends 450 ns (18 ``hclk`` cycles) or more
after that edge returns PLL_BUSY 0.

AHB responses
-------------

.. list-table::
   :header-rows: 1

   * - access
     - response
   * - register read or write, word size
     - OKAY, no wait state
   * - register access of another size, or an unlisted address
     - ERROR
   * - table write or COMMIT, FIFO has room, no COMMIT pending, both sides out
       of reset
     - OKAY, no wait state
   * - table write or COMMIT, FIFO full
     - wait states, then as above
   * - table read, no COMMIT pending, both sides out of reset
     - wait states, then OKAY with the data
   * - table access or COMMIT while COMMIT_PENDING is set or either side of
       the table path is in reset
     - ERROR
   * - PLL_CTRL write while PLL_BUSY is 1
     - wait states until the handshake ends, then OKAY
   * - PLL_CTRL write while the PLL control handshake is in reset
     - ERROR

A table read completes after at most 14 wait states, a table write or COMMIT
waits at most 4 for room in the FIFO, and a second PLL_CTRL write at most 18.

ERROR is the two-cycle AHB response: ``ahb_hreadyout`` low with ``ahb_hresp``
high, then both high. IDLE and BUSY transfers get OKAY with no wait state.

Partition ``mbf_slice``
-----------------------

``mbf_slice`` is hardened once and placed four times. All its ports are on
``clk`` (the core clock, or ``test_clk`` in test mode). Every input is
registered at the partition's pins and every output comes from a flop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``, ``rst_n``
     - in
     - clock; core reset, already synchronized, asynchronous assertion
   * - ``adc_data[79:0]``
     - in
     - samples, captured with the ``seq_*`` bits of the same cycle
   * - ``seq_phase[1:0]``
     - in
     - frame phase of the row on ``adc_data`` in the same cycle
   * - ``seq_frame_valid``
     - in
     - the row belongs to a frame of an active zone
   * - ``seq_line_first``
     - in
     - the row belongs to the first frame of a line
   * - ``seq_zone_switch``
     - in
     - the row belongs to the first frame of a zone; with ``seq_phase`` = 0 the
       shadow table moves into the current table at the edge that captures
       the row
   * - ``fetch_en``, ``fetch_addr[8:0]``
     - in
     - port-1 read; captured at edge e, the SRAM reads at e+1 and the word
       is written into shadow word ``fetch_addr[2:0]`` at e+2
   * - ``tbl_we``, ``tbl_re``, ``tbl_addr[8:0]``, ``tbl_wdata[31:0]``,
       ``tbl_wmask[3:0]``
     - in
     - port-0 access; captured at edge e, the SRAM access is at e+1
   * - ``tbl_rdata[31:0]``
     - out
     - read data of the last port-0 read, valid from edge e+2 until the next
       read completes
   * - ``sum_a[15:0]``, ``sum_b[15:0]``
     - out
     - subaperture sums y(n) of A and B
   * - ``sum_valid``
     - out
     - one cycle per frame; for row 0 captured at edge e the sums are
       presented from edge e+8 (9 cycles, counted as the block's latency of
       14 is in Beamforming)
   * - ``sum_zone_start``
     - out
     - with ``sum_valid``: this frame is the first frame of its zone
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``
     - in
     - scan
   * - ``scan_out[1:0]``
     - out
     - scan

The partition's port budgets are derived from the top's paths and delivered
with its constraints. Each counts from the mean clock arrival at the
partition's port registers, and every port is driven by a
``sky130_fd_sc_hd__buf_4`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget
   * - ``adc_data``
     - func and shift
     - 4.8 ns in, minimum 0 ns
   * - ``rst_n``, ``seq_*``, ``fetch_*``, ``tbl_we``, ``tbl_re``,
       ``tbl_addr``, ``tbl_wdata``, ``tbl_wmask``, ``scan_en``,
       ``test_mode``
     - func and shift
     - 3.0 ns in, minimum 0.2 ns
   * - ``sum_a``, ``sum_b``, ``sum_valid``, ``sum_zone_start``, ``tbl_rdata``
     - func and shift
     - 3.0 ns out, minimum 0 ns
   * - ``scan_in``
     - func
     - 3.0 ns in, minimum 0.2 ns
   * - ``scan_out``
     - func
     - 3.0 ns out, minimum 0 ns
   * - ``scan_in``, ``scan_out``
     - shift
     - 17.5 ns in and out, minimum 0.2 ns in and 0 ns out

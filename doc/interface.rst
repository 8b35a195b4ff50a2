.. ============================================================================
.. interface.rst  Pins, protocols and registers of Pipestone-DVP
.. ============================================================================

=====================================
Pipestone-DVP interface specification
=====================================

1 Pins
======

Pipestone-DVP is packaged in a 72-pad ceramic quad flat pack. Every signal
pad is a kit I/O cell (sg13g2_IOPadIn for inputs, sg13g2_IOPadOut16mA for
outputs) at 3.3 V. The table below lists the signal pins by side.

=============== ====== ===== ===========================================================
Pin             Dir    Side  Function
=============== ====== ===== ===========================================================
core_clk        in     N     core clock, 86.4 MHz
rst_n           in     N     chip reset, active low, asynchronous assertion
irq             out    N     interrupt, active high level
pix_clk         in     W     pixel clock, 43.2 MHz
pix_data[9:0]   in     W     pixel value; scan chain inputs on [7:0] in test mode
pix_line_valid  in     W     line valid
pix_frame_valid in     W     frame valid
rpt_clk         in     E     report clock, 43.2 MHz
rpt_data[15:0]  out    E     report word; scan chain outputs on [7:0] in test mode
rpt_valid       out    E     report word valid
rpt_ready       in     E     report word accepted by the receiver
spi_sclk        in     S     SPI clock, at most 10 MHz
spi_cs_n        in     S     SPI chip select, active low
spi_mosi        in     S     SPI data in
spi_miso        out    S     SPI data out
scan_en         in     S     scan shift enable
test_mode       in     S     test mode (scan clocking, reset bypass, scan outputs)
bist_go         in     S     memory BIST start, asynchronous, rising edge, high and
                             low for at least two core_clk periods
bist_done       out    S     memory BIST finished, level
bist_fail       out    S     memory BIST failed, level, valid while bist_done is high
=============== ====== ===== ===========================================================

The supply pads are eight core pairs (vdd, vss) and six I/O pairs (iovdd,
iovss), at least two core pairs on every side.

In functional use test_mode and scan_en must be held low.

2 Pixel port
============

All three pixel inputs are sampled on the rising edge of pix_clk. A frame is
the interval in which pix_frame_valid is high. A pixel is transferred on each
edge with both pix_frame_valid and pix_line_valid high. A line starts at the
first such edge after pix_line_valid rises. Inputs are valid from 0 ns to
10.4 ns after the pix_clk edge at the pad.

With a binning factor b (1, 2 or 4, register CONTROL) a line carries 256 x b
pixels and a full frame 256 x b lines. Pixels after the 256 x b-th of a line,
and lines after the 256 x b-th of a frame, are ignored. A frame may end early
(a short frame), also inside a line. An output row is completed when the last
input line of its bin has brought all 256 x b pixels, and the number of
completed rows is kept with the frame. A row cut by the frame end is written
up to the cut but not counted, and the rows after it keep their old content.
A frame without lines is completed with 0 rows.

A frame whose pix_frame_valid is first sampled high at the first or second
rising pix_clk edge after rst_n rises, or earlier, is ignored up to its end.

3 Report port
=============

The report port sends one 16-bit word on each rising rpt_clk edge at which
rpt_valid and rpt_ready are both high. rpt_data and rpt_valid change only
after a rising rpt_clk edge, and are valid 12 ns after the rpt_clk edge at the
pad into 10 pF. rpt_ready must be stable from 2 ns to 12 ns after the edge.
The receiver may hold rpt_ready low, or stop rpt_clk, for any time. A word
offered while rpt_ready is low stays on rpt_data, with rpt_valid high, until
it is taken. While the report domain is in reset rpt_valid is low.

3.1 Report packet
-----------------

A packet is sent after every processed pair. It holds 34 words, sent in the
order of the table. The sums are 64-bit two's-complement values, sent most
significant word first.

====== ================================================================
Word   Content
====== ================================================================
0      header pattern 0x5AC3
1      pair count, 16 bits, 1 for the first pair started after rst_n
2      number of the previous frame of the pair
3      number of the current frame of the pair
4      accepted sites [15:8], sites of status 1 to 6 [7:0]
5-8    S0 = sum of w
9-12   S1 = sum of w x gx
13-16  S2 = sum of w x gy
17-20  S3 = sum of w x X
21-24  S4 = sum of w x Y
25-28  S5 = sum of w x (X x gy - Y x gx)
29-32  S6 = sum of w x (X x X + Y x Y)
33     exclusive OR of words 0 to 32
====== ================================================================

Disabled sites are counted in neither byte of word 4. Every pair that is
started takes the next pair count, and a pair stopped by a soft reset or by
BIST keeps its number, so the count of the next packet skips it. The pair
count is cleared by rst_n only.

Frame numbers count every frame start since reset, dropped frames included,
starting from 0 and wrapping at 16 bits. The difference of words 3 and 2 is
therefore the interval of the pair in frame periods. The quantities w, gx,
gy, X and Y are defined in the specification (section 5.5).

A packet is written whole into the 16-word report FIFO before the next frame
can be captured. A soft reset in the middle of a packet stops the packet, so
the receiver sees a short packet. The header pattern and the check word
allow the receiver to find the next packet start.

4 SPI port
==========

The SPI port is a mode 0 slave (clock idle low). MOSI and spi_cs_n are
sampled on the rising spi_sclk edge and are valid 0 ns to 40 ns after it.
MISO changes after the rising edge and is valid 50 ns before the next rising
edge. Bits are sent most significant first. A transfer starts with spi_cs_n
falling, and spi_cs_n must stay high for at least one spi_sclk period between
transfers.

Edges are numbered from 1, the first rising edge after spi_cs_n falls.

========= ======= =========================================================
Edges     Line    Content
========= ======= =========================================================
1         MOSI    1 for a read, 0 for a write
2-8       MOSI    register address [6:0]
9-40      MOSI    write data [31:0] (write)
9-16      MOSI    turnaround, ignored (read)
17-48     MISO    read data [31:0], sampled by the host on these edges (read)
========= ======= =========================================================

A write takes effect when edge 40 has been sampled. The holding registers
are cleared by rst_n only, so spi_cs_n may rise at any time after edge 40
without losing the write. A transfer that ends before edge 40 (write) or
edge 8 (read) is discarded. Edges after the last one of a transfer are
ignored until spi_cs_n rises.

The read request is passed to the core at edge 8. The core answers within 20
core_clk cycles (232 ns), well inside the turnaround, and never defers an
answer. The shift register is loaded at edge 16 with the answer, or with
0xFFFFFFFF if no answer arrived (the core is in reset). MISO drives the
first data bit from edge 16 to edge 17. Before edge 16 MISO is low.

spi_cs_n high resets only the bit counter and the shift register of the SPI
port. A write that has reached edge 40 completes whatever spi_cs_n does.

5 Registers
===========

Registers are 32 bits wide. Unlisted addresses read 0 and ignore writes.
Fields not listed read 0. The configuration set (H0 to H8, SCALE,
SITE_GRID, SITE_ENABLE_LOW, SITE_ENABLE_HIGH and THRESHOLD) is written to
staging registers, whose listed fields read back as written. The reset
column gives the value after rst_n. The ID gives 0x5053_0108 at eight
correlator columns, and the records have no reset value (they read 0 after a
passing BIST run).

======== ================ ===== =========== ==============================================
Address  Name             Type  Reset       Fields
======== ================ ===== =========== ==============================================
0x00     ID               R     0x5053_0108 [31:16] 0x5053, [15:8] version 0x01,
                                            [7:0] number of correlator columns
0x01     CONTROL          RW    0           [0] capture enable, [2:1] binning
                                            (0: 1, 1: 2, 2 and 3: 4), [8] pair-done
                                            interrupt enable, [9] drop interrupt enable,
                                            [10] BIST-done interrupt enable
0x02     COMMAND          W     0           [0] commit, [1] soft reset (both self-clearing,
                                            read 0)
0x03     STATUS           R     0           [0] commit pending, [1] pair in process,
                                            until its packet is in the report FIFO,
                                            [2] capture in progress, [3] store 0 valid,
                                            [4] store 1 valid, [5] BIST running,
                                            [6] BIST done, [7] BIST failed,
                                            [8] packet waiting for FIFO room,
                                            [9] newest store index
0x04     IRQ_STATUS       R/W1C 0           [0] pair done, [1] frame dropped,
                                            [2] BIST done
0x05     FRAME_NUMBERS    R     0           [15:0] number of the newest stored frame,
                                            [31:16] number of the latest frame start
0x06     PAIR_COUNT       R     0           [15:0] number of the latest pair started
0x07     DROP_COUNT       R     0           [15:0] frames dropped, saturating
0x08     SITE_COUNTS      R     0           [15:0] sites rejected by peak fit (weak,
                                            border), [31:16] sites flagged (frame,
                                            denominator, range, rows), both saturating
0x09     BIST_RESULT      R     0           [10:0] fail bit per macro, [16] done,
                                            [17] fail
0x0A     RECORD_HIGH      R     0           bits [63:32] of the last record read
0x10-18  H0-H8            RW    0           homography coefficient, signed 32 bits
0x19     SCALE            RW    0           [15:0] altimeter scale A, unsigned
0x1A     SITE_GRID        RW    0           [7:0] x0, [15:8] y0, [23:16] step x,
                                            [31:24] step y
0x1B     SITE_ENABLE_LOW  RW    0           enable of sites 0 to 31
0x1C     SITE_ENABLE_HIGH RW    0           enable of sites 32 to 63
0x1D     THRESHOLD        RW    0           [15:0] weak threshold t, NCC squared in
                                            units of 1/65536
0x40-7F  RECORD           R     undefined   bits [31:0] of the match record of site
                                            (address - 0x40); bits [63:32] are copied
                                            into RECORD_HIGH by the same read
======== ================ ===== =========== ==============================================

The BIST fail bits are ordered as frame banks store 0 bank 0 to 3 (bits 0
to 3), store 1 bank 0 to 3 (bits 4 to 7), line buffer (8), template buffer
(9) and match records (10).

IRQ_STATUS bits are set by their events whatever the enables, and are
cleared by writing 1. irq is high while any set bit has its enable set.
The counters are cleared by rst_n only.

5.1 Commit rule
---------------

Writing COMMAND[0] sets commit pending. At the end of every captured frame,
if commit is pending, the whole staging set is copied to the active set and
commit pending clears. The pair that this frame starts, and every later pair
until the next such copy, uses the active set. A pair never sees a change of
configuration, because no frame is captured while a pair is processed.
Staging writes after a commit and before the frame end are part of the copy.
A write that meets the frame end may fall on either side of the copy, so the
host writes the whole set before it commits.

5.2 Match records
-----------------

Every processed pair writes one record for each of the 64 sites. A record is
64 bits.

========= ==================================================================
Bits      Content
========= ==================================================================
[63:61]   status: 0 accepted, 1 weak, 2 border, 3 frame, 4 denominator,
          5 range, 6 rows, 7 disabled
[60:53]   pair count [7:0]
[52:44]   ey, signed, 1/16 pixel
[43:35]   ex, signed, 1/16 pixel
[34:10]   peak score, signed
[9:4]     site index
[3:0]     0
========= ==================================================================

For status 0 to 2 the displacement and score are those of the peak. For
status 1 and 2 the subpixel part of the displacement is 0. For status 3 to 7
displacement and score are 0. The statuses are defined in the specification
(section 5.4).

Record reads meet record writes on the single port of the record memory.
The write goes first and the read follows in the next cycle, so a read
returns either the old or the new record whole, never a mix. While BIST
runs, a record read returns 0xFFFFFFFF at once and sets RECORD_HIGH to
0xFFFFFFFF. Because bits [3:0] of a real record are 0, this value is never
a record. The memories hold 0 after a passing BIST run, so every record reads
0 until the next pair.

6 Ordering where requests meet
==============================

================================= ==========================================
Requests                          Outcome
================================= ==========================================
host record read and record write write first, read in the next cycle
SPI write and a running pair      staging only; the pair keeps its active set
COMMAND commit during a pair      copied at the next captured frame end
COMMAND soft reset during a pair  pair stopped, stores invalid, no packet
                                  words beyond those already in the FIFO
bist_go during capture or a pair  capture stopped, not counted as dropped,
                                  pair stopped, stores invalid, record
                                  reads answered invalid
bist_go while BIST runs           ignored
frame start during a pair         frame dropped, DROP_COUNT incremented
frame start while packet waits    frame dropped, DROP_COUNT incremented
frame start while BIST runs       frame dropped, DROP_COUNT incremented
frame start and soft reset        frame captured, or discarded by the
                                  soft reset, never counted as dropped
captured frame end and soft       either the end first (commit copied,
reset or bist_go                  pair numbered and then stopped) or the
                                  reset first (no copy, no pair, commit
                                  still pending)
two SPI transfers back to back    executed in order
================================= ==========================================

7 Resets
========

================= ========================= =====================================
Reset             Minimum length            Effect
================= ========================= =====================================
rst_n             200 ns, with core_clk,    every register of every domain; both
                  pix_clk and rpt_clk       FIFOs empty; stores invalid;
                  running                   configuration, counters and BIST
                                            result cleared
soft reset        self-timed (4 core        sequencer, front end, warp engine,
(COMMAND[1])      cycles)                   correlator, peak fit and fit
                                            accumulator; stores invalid; a
                                            capture in progress stops and is
                                            not counted as dropped; the front
                                            end discards pixels up to the next
                                            frame start
spi_cs_n high     one spi_sclk period       SPI bit counter and shift register
================= ========================= =====================================

rst_n is released through a two-stage synchronizer in each of core_clk,
pix_clk and rpt_clk, so each domain leaves reset on its own second rising
edge after rst_n rises. The SPI domain is reset by rst_n directly, and
spi_sclk must be low with spi_cs_n high when rst_n rises. In test mode the
synchronizers are bypassed.

When one side of a crossing leaves reset before the other, the crossing
behaves as follows. The pixel FIFO and the report FIFO have both pointers
cleared by rst_n, so both start empty, and a side that is still in reset
neither writes nor reads. A soft reset does not touch either FIFO: the front
end discards pixel words up to the next frame start, and words already in
the report FIFO are still sent. A request toggle that the SPI side raised
before rst_n is lost with the holding registers. An SPI transfer during a
soft reset completes normally, because the register file is not cleared.

7.1 Reset during BIST
---------------------

rst_n may be asserted while BIST runs. The March stops at once, bist_done
and bist_fail go low with the reset and stay low until a later run ends,
and BIST_RESULT reads 0. The contents of all eleven memories are undefined
after such a reset, and record reads return undefined values until the
next pair. A complete BIST run must be started with bist_go before its
result, or the memories' zero contents, are relied on. Frames and pairs
need no new run, because both stores are invalid after the reset and every
word is written before it is read.


.. ============================================================================
.. receiver.rst : sensor link receiver
.. ============================================================================

==========================================
Wainfleet DAQ Link Receiver (wf_link_rx)
==========================================

1 Design
========

One receiver serves each sensor. It phase-aligns the two 400 Mb/s lanes of
the sensor with their input delays, finds the 10-bit symbol boundary on the
K28.5 comma, decodes 8b/10b, deskews the lanes against each other, assembles
48-bit words, extends the coarse time of every hit at arrival and writes the
hit into a 512-entry dual-clock FIFO, whose read side is in the cluster
domain. Everything except the FIFO read side runs on the word clock
(100 MHz). Sensors 0 to 3 use word_left and sensors 4 to 7 word_right.

Each lane has its own gearbox, tap scan and lock watch. One decoder serves
both lanes, because a locked lane delivers only two symbols in five word
cycles. The receiver is built from the following parts.

=====================  ========================================================
Module                 Function
=====================  ========================================================
``wf_link_rx``         DELAYF and IDDRX2F of both lanes, and the fabric
``wf_rx_core``         lane arbitration and decoding, word assembly, registers
``wf_rx_lane``         gearbox, comma alignment, tap scan, lock watch
``wf_rx_decode``       combinational 8b/10b decoder with error checks
``wf_rx_deskew``       lane buffers, deskew and symbol pairing
``wf_rx_extend``       coarse time extension, one pipeline stage
``wf_rx_counters``     nine saturating 32-bit counters in LUT RAM
``wf_rx_fifo``         hit FIFO that counts what a word reset flushes (3 EBR),
                       kept in the file of ``wf_rx_core``
=====================  ========================================================

The ports are given in the following table. The register port decodes the
block at local address (SENSOR mod 4) x 0x100 of its word domain.

=============  ===  =====  ========  ==============================================
Port           Dir  Width  Clock     Function
=============  ===  =====  ========  ==============================================
clk_eclk       in   1      eclk      200 MHz edge clock of the side
clk_word       in   1      word      100 MHz word clock, IDDRX2F SCLK
rst_word       in   1      word      word-domain reset, also IDDRX2F RST
lane_pad       in   2      eclk      lane 0 and lane 1 from their LVDS inputs
board_time     in   48     word      board time crossed into the word domain
retrain        in   1      word      pulse, retrain both lanes
reg_req        in   46     word      register request
reg_rdata      out  32     word      register read data, the cycle after stb
trained        out  1      word      both lanes locked and deskewed
masked         out  1      word      MASK bit of CONTROL
events         out  4      word      pulses: 0 link up, 1 link down, 2 hit dropped,
                                     3 code or disparity error while trained
clk_cluster    in   1      cluster   FIFO read clock
rst_cluster    in   1      cluster   cluster-domain reset
hit_valid      out  1      cluster   hit available
hit_ready      in   1      cluster   hit taken
hit            out  126    cluster   ``wf_pkg::hit_t``, valid with hit_valid
=============  ===  =====  ========  ==============================================

2 Input Path
============

Each lane pad passes through a DELAYF in USER_DEFINED mode with DEL_VALUE 0
and an IDDRX2F clocked by the edge and word clocks, with ALIGNWD tied low.
The IDDRX2F delivers four bits per word clock with Q0 the earliest, so all
word alignment is done in the fabric. The DELAYF is reset to tap 0 by LOADN
and moved one tap per falling edge of MOVE in the direction given by
DIRECTION (0 more delay). MOVE is held high and then low for four word
cycles each, and a tap is used only after 16 further cycles.

3 Gearbox and Comma Alignment
=============================

The lane keeps the last 13 received bits and a count of those not yet
emitted. A symbol is due whenever ten bits are pending, so two symbols leave
in every five word cycles. The earliest bit on the wire becomes bit 9 of the
symbol (8b/10b bit a). The lane passes on the 13-bit window and the position
of the symbol's last bit, and the 10-bit symbol is cut from the window after
the lane select of Section 4, where one extraction serves both lanes.

Every 10-bit window that ends in the four newest bits is compared with both
forms of K28.5, one cycle ahead of its use, so every bit position is checked
exactly once. While the lane is not locked, a K28.5 found at any position is
emitted at once and the pending count is set behind it, which moves the
symbol boundary by any number of bits in one step. Once the lane is locked
the boundary is fixed, and a comma elsewhere is ignored.

4 Decoder
=========

4.1 Lane select
---------------

Each lane holds its last symbol in a register until it emits the next one.
The core passes one symbol per cycle to the decoder and keeps the running
disparity of each lane. When both lanes offer a new symbol in the same
cycle, the lagging lane goes first and the leading lane's symbol waits one
cycle. The leading lane's symbol would wait in its deskew buffer anyway, so
the arrival time of a word does not grow. A waiting symbol always goes next.

A locked lane emits at most one symbol in two cycles, so a symbol never
waits more than one cycle and none is lost. A lane that is still searching
for its comma can emit twice in a row after a realignment, and it may then
lose the earlier of the two, which is harmless while the lane is not locked.

4.2 Code checks
---------------

The decoder follows the code tables of Widmer and Franaszek (IBM Journal of
Research and Development, 1983). The link uses the 256 data symbols and
K28.5, so these 257 codes at each running disparity are its legal set. Any
other control symbol is a code error. A code that is legal only for the other
running disparity is a disparity error, and any other code is a code error.
The running disparity always follows the received sub-blocks, so one error
does not cause another.

Most 6b codes carry EDCBA as abcde, directly or complemented, and most 4b
codes carry HGF as fgh. The decoder takes those bits and flips the few that
its two small tables name, which costs far less than decoding the full code
tables. The data byte is defined for data symbols only. For K28.5 the control
output is set and the data byte is not used.

5 Phase Alignment
=================

5.1 Tap scan
------------

After a reset, a retrain or a lost lock, each lane scans its delay on its own.
The scan starts at tap 0 and steps up to tap 127 or until CFLAG is set. At
each tap the lane follows the comma in any position and waits for one, then
checks 256 further symbols. The tap is clean if all of them decode without a
code or disparity error and no comma turns up at another position. It is
unclean at the first error, or when no comma comes within 1,024 symbols.

The lane keeps the widest run of consecutive clean taps, the first run on a
tie. At the end it moves down to the middle of that run (start plus half the
width, rounded down), waits for a comma and locks. A run narrower than 16 taps
(400 ps) starts the scan again.

With 25 ps taps the 128 taps span 3.2 ns, more than one 2.5 ns unit interval.
With a transition zone of 300 ps (12 taps) the worst case is a single zone in
the middle of the range, which leaves a widest run of 58 taps. The chosen tap
then lies 29 taps (725 ps) from an unclean tap, and samples at least 875 ps
from the nearest transition. The testbench measures 966 ps to 1,247 ps on the
seeds it runs.

5.2 Training time
-----------------

The sensor sends at least one idle every 256 words, so a comma follows
within 768 symbols. The training time is derived in the following table for
that worst spacing. One symbol takes 25 ns.

==============================  =============================  ==========
Step                            Derivation                     Time
==============================  =============================  ==========
one clean tap                   24 cycles + (768 + 256) x 25   25.8 us
one unclean tap, no comma       24 cycles + 1,024 x 25         25.8 us
scan of 128 taps                128 x 25.8 us                  3.31 ms
move to the centre              127 x 8 cycles                 10 us
comma for the lock              768 x 25 ns                    19 us
deskew marker                   768 x 25 ns                    19 us
confirming marker               768 x 25 ns                    19 us
total                                                          3.38 ms
==============================  =============================  ==========

An unclean tap usually ends at its first error, and with more frequent idles
the wait for a comma is short. The testbench measures 2.30 ms from reset with
an idle every 255 words, and 0.79 ms to 1.09 ms with an idle at least every
40 words.

6 Lock Watch
============

A locked lane counts symbols since its last comma at the locked position and
goes down after 1,024 symbols without one. It also counts code and disparity
errors in consecutive blocks of 1,024 symbols and goes down at the 16th error
of a block. A locked lane delivers exactly two symbols in five word cycles,
so the blocks are counted once for both lanes, as 2,560 word cycles from the
word reset. Because any 32 errors within 1,024 symbols put 16 into one
block, the rule never misses a burst of twice the limit. A lane that goes
down, a deskew slip, the retrain port or a RETRAIN write restarts the scan of
both lanes, and trained falls.

7 Deskew
========

Both lanes write their decoded symbols into 16-entry buffers in LUT RAM. The
lanes carry the same pattern of idles, but single idles can lie closer
together than the skew, so they cannot identify each other. The deskew
therefore marks two kinds of symbol: the first data symbol after at least
eight idles, and the first idle after at least eight data symbols. Two markers
of one kind lie more than eight symbols apart.

While searching, a lane whose head is a marker is held, and the other lane is
read until its own marker of the same kind reaches the head. The number of
symbols read meanwhile is the skew. A held marker is dropped after eight
symbols of the other lane, because the copy on that lane has already passed,
and a hold keeps its lane until it ends. Skews of up to eight symbols are
handled, and the testbench trains at 0 to 8.

A match only starts a confirmation. When the held marker belongs to the
lagging lane, its copy has passed already, and a later marker of the same
kind on the leading lane can lie within eight symbols and match it. Both
buffers are therefore read together from the match on, and an idle on one
lane only, without an error to explain it, returns to the search. The lanes
are aligned when the next markers of both lanes meet at the heads, which a
false match cannot reach without such an idle on one lane. No pair is passed
on before that, so a false match costs time and never a wrong word.

Once aligned, an idle on one lane with a clean symbol on the other, or a full
buffer, is a slip, and the link retrains. A link that sends only idles gives
no marker and does not train until its first burst of data. When the
confirming marker is a data marker it starts a word, so that word is
received.

8 Word Assembly
===============

Lane 0 carries bytes 5, 3 and 1 and lane 1 bytes 4, 2 and 0 of a word, each
lane in that order. An idle pair frames the word that follows, and three data
pairs complete it. A pair with a code or disparity error on either lane drops
the word in progress and stops framing until the next idle. An idle that
arrives after one or two pairs of a word also drops it. Both cases count as a
broken word, except an error in the first pair, which is not counted. Words
whose kind is not 0 are counted and dropped.

9 Time Extension and Hit FIFO
=============================

The arrival stamp A is the word-domain board time in the cycle in which the
deskew takes the last pair of the word from its buffers. The coarse time is
extended as the specification describes. With d = (A[15:0] - coarse) mod 2^16
the extension keeps the coarse bits and sets bits 47:16 to A[47:16] plus 1, 0
or -1, from the borrow of A[15:0] - coarse and the test d >= 2^16 - 64. The
hit time is the extended time times 16 plus the fine time.

The word is assembled in place. Bytes 5 to 2 stay in the head register until
the first pair of the next word, and the last pair is held beside them, so no
copy of the whole word is made. The difference and the correction are
registered in the cycle of the last pair, and the hit is written into the FIFO
in the next cycle. Only A[16:0] is kept for this. Bits 47:16 are taken from
board time in the write cycle and moved back by one when bit 16 differs from
the stamp's, which is exact because the word-domain copy of board time never
jumps and advances by at most one tick in those two cycles.

A FIFO entry holds 94 bits, laid out as follows.

=====  ============  ================================================
Bits   Field         Content
=====  ============  ================================================
93:86  column        local column
85:78  row           local row
77:68  tot           time over threshold
67:16  time_fine     extended coarse time and fine time, 52 bits
15:0   difference    d = (A - extended time) mod 2^16
=====  ============  ================================================

The block RAM output register is the FIFO's only read stage, and the hit
port is driven from it. The arrival stamp is rebuilt on the way out as the
extended time plus d, where d is taken as d - 2^16 when it is 2^16 - 64 or more
(the sensor was ahead). That test is made at the write side and its result is
kept beside the entry in a spare bit of the third EBR, so no decode stands
between the block RAM and the adder. The hit_valid and hit_ready handshake is
that of a first-word-fall-through FIFO. A hit that meets a full FIFO, or a
FIFO whose read side is seen in reset or still discarding after a word reset,
is dropped and counted.

The FIFO pointers are Gray coded across the crossing with two flip-flops, as
in the common library FIFO, but they have no reset. A registered room flag
with one entry of margin leaves 511 of the 512 entries usable, as the
specification states. A word reset stops the writes at once, and the read
side then discards the stored entries, one every two cluster cycles, while it
holds its acknowledge low. The write side counts every read step that it sees
while it waits for that acknowledge, and it accepts hits again only once the
acknowledge has fallen and risen. The acknowledge rises two cycles after the
last discard, so every step reaches the write side singly and before the
acknowledge. This relies on the cluster clock being slower than twice the
word clock. A cluster reset moves the read pointer onto the write pointer
from the cycle after it is asserted, and clears the output register, without
counting.

Each side takes only its own reset. The read side sees a word reset through
two flip-flops, and the write side sees a cluster reset only through the
acknowledge, which that reset clears. The write side therefore takes hits for
two or three word cycles after a cluster reset begins. Those hits are
discarded with the others, or delivered after the cluster reset when it ends
before they have crossed. Writes resume once the acknowledge has been seen for
two cycles, so that the read pointer moved by the reset has passed its longer
synchronizer first. An entry is counted in the Gray write pointer a cycle
after its write, by a register that the word reset clears, and the Gray
pointer steps from its own value. An entry whose write meets a word reset is
therefore never read, and the reset puts the write pointer back on the
counted entries.

10 Latency
==========

The testbench measures the arrival stamp, in whole ticks, at 3 + s ticks
after the first bit of the word leaves the leading lane, where s is the skew
in symbols, that is 75 ns + 25 ns x s. The time of the word on the wire and
the deskew wait add, and the lag of the word-domain copy of board time is
subtracted. This is the receiver's share of D_rx, so the default 256 ns
covers skews of up to seven symbols. A skew of eight symbols needs D_rx of at
least 275 ns. The FIFO crossing is covered by the 4-tick guard of the slicer,
not by D_rx.

The link testbench fails any hit stamped later than this. The shared decoder
adds one register stage, which the stamp at the deskew's buffer read takes
back, so the latency is the same as with a decoder per lane. This was checked
on the same seeds and skews with both designs (Section 15).

11 Mask, Events and Counters
============================

The MASK bit stops every completed word from reaching the FIFO or the word
counters. The lanes keep training and supervising the link, and link up, link
down and error events still pulse. The registers and counters are described
in the receiver register map.

The counts sit in one 32-bit LUT RAM with a single read port. Events are
registered and gathered in small accumulators, and a sweep visits one counter
per cycle: it reads the count into a stage and writes it back with the
accumulator added in the next cycle, so a count is at most sixteen cycles
behind its events. A register strobe, to this receiver or another on the
same bus, takes the read port for its own address and holds the sweep for
that cycle. A clear loads the stage with zero for its counter, which is
written in the cycle after the strobe. The RAM is not reset, so the first
sweep round after a reset writes zeros, and counters read zero until then.

A count that would pass 2^32 - 1 takes the complement of its low four bits as
its increment instead, which makes the sum exactly 2^32 - 1. Strobes are at
least three cycles apart, because the register crossing needs that long to
take its next request, so each of the nine counters is visited at least
every fourteen cycles. A counter takes at most one event per cycle, so four
bits hold what gathers between two visits. Hits written, hits dropped, other
kinds and broken words come at least five cycles apart, and a link falls at
most once per training, so these counters gather at most three events and have
2-bit accumulators. Code errors, disparity errors, restarts and flushed hits
keep 4-bit accumulators. Code and disparity errors are counted only while the
link is trained, because the tap scan makes them by the thousand.

12 Resets
=========

rst_word resets the lanes, the decoder state, the deskew, the counters, the
registers and the IDDRX2F, and stops the writes into the hit FIFO. The lanes
then train from tap 0. The hits stored in the FIFO are discarded at the
cluster side and counted in FLUSHED_HITS, as Section 9 describes, and the
FIFO takes new hits once the discard is complete, at most 12 us after the
reset, long before the lanes are trained again. rst_cluster empties the FIFO
and clears its output register without counting. While the FIFO's write side
is in reset or sees the cluster reset through the acknowledge, the FIFO
refuses writes, and the hits are dropped and counted.
Registers can be accessed from the first cycle after rst_word ends.

Control state takes rst_word asynchronously. Counters, pointers, run lengths
and the read-back register are cleared synchronously, with rst_word as one of
their clears. The FIFO pointers and their synchronizers have no reset, only
their configuration value. The clear then uses the flip-flop's own LSR input instead of a
LUT. The reset synchronizer of the clock block holds rst_word for at least
three word-clock edges, so these registers are cleared before it ends.

13 Resources and Timing
=======================

The receiver fabric (``wf_rx_core``) was synthesized with ``synth_ecp5
-nowidelut`` and placed and routed alone with registered ports by
``tests/rx/ooc.sh``. The word clock was constrained to 133.3 MHz and the
cluster clock to 120 MHz, a third above their nominal rates. The flip-flops
are counted on the fabric synthesized without the wrapper. The figures of the
receiver out-of-context record at commit f787081 are given in the following
table.

=======================  ======================  ======================
Resource                 Used                    Limit per receiver
=======================  ======================  ======================
COMB cells (nextpnr)     1,090                   800
Flip-flops               666                     700
LUT RAM cells (RAMW)     14                      none given
Block RAMs (DP16KD)      3                       3
Multipliers              0                       0
Word clock, seed 1/2/3   142.5/145.6/135.2 MHz   133.3 MHz
Cluster clock            135.7/136.4/139.1 MHz   120 MHz
=======================  ======================  ======================

The receiver meets its flip-flop, block RAM and clock limits and misses the
limit of 800 COMB cells by 290. Of the cells, the two lanes take about 300,
the counter bank 185, the deskew 135, the FIFO 95, the decoder 75, the time
extension 60, the arrival rebuild 50, the register read-back 60 and the rest
of the core about 80, and nextpnr adds four feed cells to each of the 13
carry chains. The FIFO entry of 94 bits set by the specification takes the
third block RAM.

14 Decisions
============

The specification is silent on the following points, which were decided as
stated.

* The error limit is applied to consecutive blocks of 1,024 symbols rather
  than to a sliding window. The blocks are counted in word cycles, the same
  for both lanes (Section 6).
* Deskew uses run markers instead of single idles, and a link that has sent
  only idles since training began is not trained (Section 7).
* A deskew match is confirmed by the next pair of markers before the link is
  trained, which adds one marker interval to the training time (Section 7).
* The skew limit is eight symbols, which sets the D_rx figure of Section 10.
* A control symbol other than K28.5 is a code error, and the decoder has no
  data byte for K28.5 (Section 4.2).
* The arrival stamp is the board time of the cycle in which the last pair of
  the word leaves the deskew buffers (Section 9).
* A lane that goes down retrains both lanes.
* Masking leaves training and the link events running (Section 11).
* RETRAINS counts every restart of training, including one per lost lane,
  so two lanes that fail together may add two.
* A word reset alone discards the hits stored in the FIFO and counts them,
  but delivers the hit already in the FIFO output register, which has left
  the memory (Section 9).
* A cluster reset during the discard after a word reset ends the discard,
  and the hits it removes are not counted in FLUSHED_HITS, except that each
  jump of the read pointer over an odd number of entries counts as one.

15 Open Items
=============

* Hits that straddle a sensor sync are to be dropped and counted, but the
  receiver has no input that marks the sync, so it does not drop them.
* The eye scan assumes a static phase. The links are frequency-locked, and
  slow drift is caught only when it causes errors and a retrain.
* The design is 1,090 COMB cells against a limit of 800. The arrival
  rebuild and the time extension take about 110 of them, because the FIFO
  entry holds the extended time and the difference. An entry holding the
  arrival stamp and the raw coarse time instead, also 94 bits, would need
  only one extension at the read side and save about 50 cells per receiver.
  That changes the entry format of the specification and the FIFO tap of the
  top-level testbench, so it was not done.
* The discard after a word reset relies on the cluster clock being slower
  than twice the word clock, so that the write side sees every read step.
  Nothing checks the two clocks against each other.

16 Verification
===============

``tests/rx/run_rx_tests.py`` lints the receiver with Verilator -Wall and runs
four testbenches in Verilator 5.046. Their scope is given in the following
table.

===================  ========================================================
Testbench            Checks
===================  ========================================================
tb_rx_decode         every 10-bit code at both disparities against a
                     reference encoder (257 legal codes each), and the
                     encoder's run length, running sum and comma positions
                     on 200,000 random symbols
tb_rx_counters       the counter bank against a cycle model: every read
                     within the model's bounds, exact reads after quiet
                     spells, clears under traffic, saturation from just
                     below 2^32, a reset in traffic, strobes three cycles
                     apart and narrow counters at their event spacing
tb_rx_extend         26,912 cases: every boundary offset (-65 to 65535) at
                     stamps around 2^16 wraps, a carry past 2^40 and the 2^48
                     wrap, board time 0 to 2 ticks later in the output
                     cycle, 193 cases with bit 16 moved in between, and
                     20,000 random cases
tb_wf_link_rx        training with random lane phases and 0 to 8 symbols of
                     skew under dense, mixed and sparse traffic, centring of
                     the tap, 20,000 hits at link peak with exact times and
                     arrival stamps within 4 + s ticks of the send time,
                     other kinds, single disparity, code and bit errors,
                     15 errors in one error block (link kept) and 16 (link
                     dropped), comma loss, both retrain requests, mask, FIFO
                     full, cluster and word resets in traffic, counters and
                     events, and after a word reset with the FIFO held
                     full of hits FLUSHED_HITS equal to the hits written
                     less those received
===================  ========================================================

The link testbench uses its own stand-ins for DELAYF and IDDRX2F. The delay
line adds 100 ps plus 25 ps per tap, and the sampler returns a random bit when
a data transition lies within 150 ps of its sampling instant. The seeds it
passed are listed in the receiver out-of-context record. The counter test
fails when its lag bound is set to 14 cycles, two below the bound derived for
nine counters, and the flush check fails when flushed hits get a 2-bit
accumulator, which counted 3 of 127. The top-level frames errors_drift and reset_words match
the model at commit 0c49a7f. The receiver has not been run on hardware or at
gate level.

======================================
Wainfleet DAQ Functional Specification
======================================

1 Design
========

The Wainfleet DAQ image runs on an LFE5U-85F-8 in the CABGA756 package. It reads
eight 256 x 256 timestamping pixel sensors over two 400 Mb/s LVDS lanes each,
clusters the hits of every sensor in its own engine, joins clusters across the
sensor seams, and writes 12-byte records into a ring buffer in 64 MB of 32-bit
SDR SDRAM. The host drains the ring through a 32-bit synchronous FIFO bridge,
whose command channel also carries the register bus.

The sensors are tiled in two rows of four. Sensors 0 to 3 form the upper row and
are cabled to the left side of the device. Sensors 4 to 7 form the lower row,
are rotated by 180 degrees and are cabled to the right side.

The data path of one sensor is a link receiver (word clock), a hit FIFO into the
cluster domain, a time slicer and sorter, a two-column sweep with a cross-slice
equivalence table, and a record builder. Clusters that touch an inner sensor
edge go to the edge merger, all others go straight to the framer. The framer
interleaves cluster records, time markers, epoch records and status records and
hands them to the SDRAM ring.

The port list, the pin plan and the register map are in the Wainfleet DAQ
Interface Specification. The clock and reset plan is in the Clock and Reset
Plan, and the pin and bank plan in the Pin and Bank Plan.

2 Time
======

Board time is a free-running 48-bit count of the 40 MHz ts clock (one tick is
25 ns). It is cleared only by a full-device reset. It keeps counting through a
reset of the ts domain alone and through a loss of timing-PLL lock, and it is
never loaded, so no watermark, arrival stamp or Gray-coded copy of it can jump.

Hit times are kept in fine units of 1.5625 ns (one sixteenth of a tick). A hit
time is 52 bits wide: the 48-bit extended coarse time above the sensor's 4-bit
fine time. All time registers of the clustering path are in fine units, except
the slice length, which is a power of two in ticks.

The following figures are used throughout.

============================  =============  ===================================
Quantity                      Value          Note
============================  =============  ===================================
Tick                          25 ns          board time unit, ts clock period
Fine unit                     1.5625 ns      hit time unit, tick / 16
Record time field wrap        6.71 s         2^32 fine units
Coarse counter wrap           1.638 ms       2^16 ticks
Board time wrap               223 years      2^48 ticks
============================  =============  ===================================

3 Link and Hit Format
=====================

3.1 Words and lanes
-------------------

A sensor sends 48-bit words as three 8b/10b symbols on each of its two lanes at
once. Lane 0 carries bytes 5, 3 and 1 and lane 1 carries bytes 4, 2 and 0,
each lane in that order, byte 5 being bits 47 to 40. Idle is K28.5 on both
lanes, and the sensor sends at least one idle every 256 words. A word takes three symbols, 75 ns or three
ticks, on each lane. A link that carries only idles cannot be deskewed and
stays untrained until its first data word, so a sensor that has no hits to
send sends a status word (kind 1) at least once every 1,024 word times
(76.8 us). The link peak is therefore
2 x 400 Mb/s x 0.8 / 48 = 13.33 Mword/s, or 13.28 Mhit/s with the idle.

The word layout is given in the following table.

=========  =======  =====================================================
Bits       Field    Meaning
=========  =======  =====================================================
47:46      kind     0 pixel hit; 1 to 3 are counted and dropped
45:38      column   local column, 0 to 255
37:30      row      local row, 0 to 255
29:14      coarse   low 16 bits of the sensor's copy of board time
13:10      fine     fine time, 1.5625 ns units
9:0        tot      time over threshold
=========  =======  =====================================================

3.2 Receiver rules
------------------

Each lane is phase-aligned with its input delay and word-aligned on the
comma. The lanes are deskewed against each other on run markers, which are
the first data symbol after at least eight idles and the first idle after at
least eight data symbols. A skew of up to 8 symbols is handled. A code or
disparity error drops the word in progress, and framing resumes after the next
idle. A lane that sees no comma for 1,024 symbols goes down and retrains, and
so does a lane that counts 16 errors in one block of 1,024 symbols, the blocks
being consecutive and fixed. A link is trained when both lanes are aligned and
deskewed.

The receiver stamps every decoded hit with its arrival time A, the board time
seen in the word domain when the word is complete. It extends the 16-bit coarse
time to 48 bits at arrival, so that queueing later never affects the
extension. With d = (A[15:0] - coarse) mod 2^16, the extended coarse time is
A + 2^16 - d when d >= 2^16 - 64 (a sensor up to 64 ticks ahead of board time),
and A - d otherwise. The hit time is the extended coarse time times 16 plus the
fine time.

The sensor module guarantees that every hit leaves within L_max (default
4,096 fine units, 6.4 us) of its coarse time. The link and the receiver add at
most D_rx (default 164 fine units, 256 ns) from the first bit of the word
leaving the sensor to its arrival stamp. The receiver takes 75 ns plus 25 ns
per symbol of lane skew, so the default covers skews of up to 7 symbols, and
a skew of 8 symbols needs D_rx of at least 275 ns. The FIFO crossing is
covered by the 4-tick guard of Section 4.2.

The hit FIFO has 512 entries, of which 511 can be full at once because its
ready flag is registered. An entry keeps the column, row, ToT, the full
52-bit hit time and the 16-bit difference between the arrival stamp and the
extended coarse time, 94 bits in three EBR, and a spare bit of the third EBR
records whether the sensor was ahead of board time. Storing the full time
keeps hits that wait through a long host stall correct. A hit that finds the FIFO full, or
its engine in reset, is dropped and counted per sensor.

A masked sensor's receiver is held idle, so its FIFO stays empty. A masked or
dead link never holds back the other seven.

4 Clustering
============

4.1 Clusters
------------

Two hits of one sensor are adjacent when their columns differ by at most one,
their rows differ by at most one and their times differ by at most W. A cluster
is a connected set of adjacent hits. W is one register for all engines and the
merger, in fine units, from 0 to 1,024 (1.6 us). The reference model computes
exactly the clusters defined in this section, including every truncation, and
the hardware matches it bit for bit.

4.2 Slices
----------

An engine takes hits from its FIFO in order, and arrival stamps never decrease
in that order. The slice length is T_s = 2^k ticks, with k from 8 to 16 set by
register (default 11, which gives 51.2 us). Window n covers arrival stamps from
n x T_s up to (n + 1) x T_s. A slice holds the hits of one window, in FIFO
order, up to the bank's 1,024 entries. A window with more hits is split into
consecutive slices of 1,024 hits and a remainder.

A slice is closed with a close time A:

* When the head of the FIFO belongs to a later window, or the FIFO is empty and
  the cluster-domain board time has passed the window end by 4 ticks, A is the
  window end (n + 1) x T_s.
* When the bank is full, A is the arrival stamp of the slice's last hit.

The 4-tick guard covers the path from the arrival stamp to the FIFO read side.
A hit that nevertheless reaches the engine after its window has closed is put
into the current slice and counted as a window error, and the testbench
asserts that this count stays zero.

The watermark of a slice is M = 16 A - L_max - D_rx in fine units. No hit still
to come can have a time below M unless the sensor breaks its latency
guarantee. Before the first slice of window n is processed, and if the
engine has closed a slice since its reset, the carried clusters are first
closed against the watermark 16 n T_s - L_max - D_rx, as if every empty window
since the last close had been closed in turn, and that watermark becomes the
watermark of the previous close. An engine can therefore skip any run of empty
windows in one step.

A hit whose time is below the watermark of the previous close is late. It is
clustered in its slice and its cluster is flagged late. After an engine reset,
and after its sensor is unmasked, no hit is late until the first close.

4.3 Carry and close
-------------------

Each slice is labelled together with the hits carried from the previous slice.
After labelling, the engine evaluates every cluster that has a hit in the
slice or in the carry, in this order:

1. A cluster with 255 or more hits is closed and flagged truncated. Its carried
   hits are discarded, so a hot pixel can never hold a cluster open.
2. Hits with a time at or above M - W are border hits. A cluster with border
   hits stays open and its border hits are carried into the next slice, already
   sorted, together with the cluster's label and partial sums.
3. A cluster without border hits is closed.

The carry holds 1,024 hits. If the border hits of a close do not fit, every open
cluster is closed at that close and flagged truncated, and the event is
counted. The sweep also overflows in this way at limits of its own, which the
Wainfleet DAQ Sweep document gives in section 5.2. The reference model does not
predict these, so tests that compare against the model require the sweep's
CAPACITY_FULL counter to stay zero.

After each close the engine reports its completion time C, the lower of M - W
and the earliest hit time of any cluster still open. Every cluster that the
engine has not yet sent has all its hits at or above C.

A stream has no last close of its own. By convention of the reference model,
the clusters still carried after the last hit of a sensor are closed by the
first window end n T_s whose watermark 16 n T_s - L_max - D_rx exceeds the
latest carried hit time plus W. A testbench must run board time past that
window end, and the sweep of one more slice, before it compares records.

4.4 Cluster values
------------------

Each sensor has two tables of 1,024 entries indexed by ToT, written over the
register bus: the charge q (10 bits) and the time-walk correction w (10 bits,
fine units). At configuration the charge table holds q = ToT and the walk table
holds zero. The tables keep their contents through a reset of the cluster
domain.

Global coordinates are X = 256 s + c and Y = r for an upper-row sensor s, and
X = 256 (s - 4) + 255 - c and Y = 511 - r for a lower-row sensor s. Row 255 of
both rows lies on the central seam.

The values of a cluster are computed exactly as follows, over all its hits
since it opened.

===============  =============================================================
Value            Definition
===============  =============================================================
size             number of hits (exact to 4,095 inside an engine)
charge Q         sum of q
sum X            sum of q X, in global coordinates
sum Y            sum of q Y, in global coordinates
time             minimum over hits of max(t - w, 0), fine units
first, last      minimum and maximum raw hit time t
sensor           the engine's sensor
late             any hit late
truncated        closed by rule 1 or by a carry overflow
reference lost   see Section 8.3
===============  =============================================================

4.5 Edge clusters
-----------------

An inner edge is an edge of a sensor that borders another sensor: row 255 of
every sensor, and column 0 or column 255 unless its global X is 0 or 1,023.
Column 0 of sensors 0 and 7 and column 255 of sensors 3 and 4 are therefore
outer edges. A cluster with a hit on an inner edge is an edge
cluster and goes to the merger. Every other cluster is built into a record in
its engine.

An edge cluster carries its edge hits: for each inner edge it touches, the
position along the edge (local row on a column edge, local column on row 255)
and raw time of every hit on that edge, in ascending position and then time.
When an edge has more than 16 hits, it carries a span item instead, with the
lowest and highest position and the earliest and latest time on that edge. A
corner pixel appears on both of its edges.

5 Sensor-Edge Merger
====================

Two edge clusters of different sensors join when an edge hit of one and an
edge hit of the other are adjacent in global coordinates: X and Y each differ
by at most one and times by at most W. A span item matches an edge hit or span
on the other side when the position range of one, widened by one on both
sides, overlaps that of the other, and its time range, widened by W on both
sides, overlaps that of the other. For two edge hits this is exactly the
adjacency rule. Joins are transitive, so chains
along a seam and the four-sensor corners are one cluster.

A joined cluster has the summed size, charge and moments, the minimum time,
first and last, the OR of the flags, and the merged flag. Its sensor is that
of its earliest time, the lowest sensor number on a tie. A joined cluster is
also flagged truncated when any matching pair of items between two of its
parts includes a span item. Its reference-lost flag is the OR of the flags
that each engine gave its own part.

The merger holds an edge cluster until the completion time C of every
neighbour of every sensor in its group has passed its last time plus W. A
neighbour is a sensor that shares an edge or a corner. A masked or dead
sensor's engine keeps closing slices on its timer, so its C advances with
board time once its pipeline has drained, and it never holds the merger. When
the hold buffer is full, its oldest entry leaves unmerged and is flagged
unmerged, so the merger never blocks an engine. The reference model does not
predict hold-buffer overflow, and tests that compare against the model require
the overflow counter to stay zero.

An edge cluster that joins nothing leaves as an ordinary record.

6 Records
=========

6.1 Record layout
-----------------

Records are 96 bits, sent as three 32-bit words, word 0 first. Bits 31:30 of
word 0 give the type: 0 cluster, 1 time marker, 2 status, 3 run epoch.

The cluster record is laid out as follows.

====  =====  ==================================================================
Word  Bits   Field
====  =====  ==================================================================
0     31:30  type, 0
0     29:27  sensor of the earliest cluster time, the lowest sensor on a tie
0     26     reference lost
0     25     late
0     24     truncated
0     23     merged
0     22     unmerged
0     21:8   X centroid, unsigned 10.4 fixed point
0     7:0    size, saturated at 255
1     31:18  Y centroid, unsigned 9.5 fixed point
1     17:0   charge, saturated at 262,143
2     31:0   cluster time, bits 31:0 in fine units
====  =====  ==================================================================

The X centroid is floor(16 sum X / Q) and the Y centroid is floor(32 sum Y / Q).
When Q is zero both fields are 0x3FFF. A size above 255 or a charge above
262,143 saturates and sets the truncated flag.

The time marker is laid out as follows.

====  =====  ==================================================================
Word  Bits   Field
====  =====  ==================================================================
0     31:30  type, 1
0     29:28  kind: 0 periodic, 1 record base
0     27     timing reference selected
0     26     reference lost on any unmasked sensor
0     25     both timing PLLs locked
0     24:16  zero
0     15:0   time, bits 47:32 in ticks
1     31:0   time, bits 31:0 in ticks
2     31:0   records sent since the previous marker
====  =====  ==================================================================

A periodic marker carries the board time at which it is sent, and one is sent
at least every MARKER_PERIOD ticks (default 64,000, which is 1.6 ms). Before any
cluster record whose time bits 51:32 differ from bits 47:28 of the last
marker's time, the framer sends a record-base marker whose time is the
record's time bits 51:32 followed by 28 zero bits. The host forms a record's
full time from bits 47:28 of the latest marker's time and the record's 32-bit
field, so records held through a long stall keep a correct time.

The run epoch record is laid out as follows.

====  =====  ==================================================================
Word  Bits   Field
====  =====  ==================================================================
0     31:30  type, 3
0     29:16  zero
0     15:0   epoch, bits 47:32 in ticks
1     31:0   epoch, bits 31:0 in ticks
2     31:0   timing-system syncs received since the full-device reset
====  =====  ==================================================================

The epoch is the board time of a timing-system sync. It applies to record times
at or after the epoch. The framer sends it ahead of every record it takes later
than two cluster clocks after the sync reaches the cluster domain, and every
cluster with a time after the sync leaves an engine much later than that.

The status record is laid out as follows. Status records go to ring region 1.

====  =====  ==================================================================
Word  Bits   Field
====  =====  ==================================================================
0     31:30  type, 2
0     29:24  event code
0     23:16  source (sensor, lane or domain)
0     15:0   event argument
1     31:0   board time of the event, bits 31:0 in ticks
2     31:0   event data (counter value or state)
====  =====  ==================================================================

The event codes are listed in the Interface Specification.

6.2 Framer
----------

The framer takes records from the eight engines, the merger and the control
logic. The order between sources is free, and the host sorts by time. Cluster,
marker and epoch records go to ring region 0 and status records to region 1.
Flow control runs backwards from the ring: when the ring is full the framer
stalls, the engines stall behind it, and hits are dropped only at the
receivers' FIFOs, where they are counted per sensor. A status record that finds
region 1 full or disabled is dropped and counted instead, so status records
never stall the framer.

7 Ring Buffer and Host Bridge
=============================

7.1 Regions
-----------

The SDRAM (8,192 rows, 4 banks, 512 columns of 32 bits, 64 MiB) is divided into
regions. Each region is a ring with a base and a size set by register in units
of 1 KiB, changed only while the region is disabled. A write to a base or size
register while the region is enabled is ignored and counted. Region 0 holds
records and markers (default base 0, 60 MiB) and region 1 holds status records
(default base 60 MiB, 4 MiB). Enabling a region empties it.

The controller writes and reads bursts of up to 256 words within one row,
refreshes every 7.8 us, and reads a region only up to its write pointer, which
advances by whole records only.

7.2 Packets
-----------

The host drains the regions through the bridge in data packets of whole
records. The header word of a data packet is laid out as follows.

=====  ========================================================================
Bits   Field
=====  ========================================================================
31:28  packet type, 1 for data
27:26  region
25:16  length in words that follow, a multiple of 3, at most 510 (170 records)
15:0   sequence number, per region, plus one for every new packet
=====  ========================================================================

A packet that an enable cancelled and a host reset then abandoned is not sent
again, and its number is skipped.

The ring's read pointer moves only when the bridge has handed a packet to the
bridge chip in full, so a reset of either side resumes on a record boundary.
A packet cut short by a reset is sent again whole with the same sequence
number, and the host drops the shorter or identical copy. Sequence numbers restart at 0
after an sdram reset, so the sequence number alone does not identify a copy.
The host also drops a complete packet that equals, word for word, the previous
complete packet of its region, and it takes a packet numbered 0 that is not
such a copy as the start of a new count.

The host sends command packets. Word 0 holds the operation in bits 31:28
(8 write, 9 read), a tag in bits 27:16 and the register address in bits 15:0.
A write has the data in word 1. Every command gets a reply packet between data
packets: a header with type 2 in bits 31:28, the tag in bits 27:16, the status
in bits 15:14 (0 done, 1 refused because the domain is in reset, 2 no answer,
3 bad command) and 2 in bits 9:0, then the address (bits 15:0, bits 31:16 zero) and the data (read data, or
the written value). A register read is never queued behind more than one data
packet.

8 Control and Timing Reference
==============================

8.1 Sensor sync and commands
----------------------------

Commands run at 40 Mb/s on each command pair. Sensor counters are aligned to
board time by a sensor sync command issued at a board-time boundary, with a
register delay for the command path. A sensor sync is sent after start-up,
after every timing-PLL relock and on request. Hits that straddle a sensor sync
are dropped and counted. The command frame, the command codes and the timing
of the sync in the sensor are given in section 2 of the Wainfleet DAQ Control
Unit document.

The sync boundary and delay settings survive a ts reset, because every relock
asserts it and the sync that follows the relock must use them.

8.2 Timing-system sync and run epoch
------------------------------------

A timing-system sync never touches board time. It records a new run epoch,
which the framer sends in an epoch record. The epoch is the board time of the
ts cycle in which the sync pad rose, taking the first synchronizer stage to
catch the rise at the end of that cycle.

8.3 Reference loss
------------------

The reference monitor counts ref edges in osc windows of 0.4 us. After two bad
windows it selects osc and the board keeps running. Once the reference has been
good for a time set by register (default 1 ms) it is selected again, the
timing PLLs relock, the links retrain and a sensor sync is sent. The board
starts on osc and selects ref one good time after the reference is first seen
good.

The reference selector is a fabric multiplexer in front of both timing PLLs.
It can glitch, so it switches only while both timing PLLs are held in reset. A
DCSC is not used because nextpnr-ecp5 0.11.1 cannot route its output.

The reference-lost state is kept per sensor as an interval of board time.
When a loss is detected, every sensor whose interval is closed opens a new one
starting at the start of the last good window, 48 ticks before the detection.
A reference that stops usually takes the lock of the timing PLLs with it
within a few periods, before the monitor has seen two bad windows. When the
ts domain saw the timing PLLs lose lock less than 128 ticks before the
detection, the interval starts 48 ticks before that lock loss instead. The
ts domain is not held in reset until the loss has reached it. After a change
of selection it is held once the 8-cycle notice step of the relock sequence
has ended, and after a lock loss while ref is selected it runs until the
monitor has decided, for at most 64 osc cycles.

Sensor s closes its interval at the first timing-system sync that arrives
while ref is selected, both timing PLLs are locked, link s is trained and a
sensor sync of sensor s has completed since the reference returned. The
interval ends at the board time of that sync. A dead link therefore holds back
only its own sensor.

A cluster is flagged reference lost when the interval of one of its sensors
overlaps its hit times: first is below the interval's end and last is at or
above its start. The engines keep the current interval and the one before it,
so a cluster delayed across one later loss is still judged against the
interval that covered it.

An engine judges a cluster when it closes, up to one slice time after the
close time A. A loss detected within one slice time of a close may therefore
be judged against either interval. The reference model counts an interval for
a close once its start plus 48 ticks is at or before A, and applies the last
two such intervals of the sensor. This rule is a convention of the model, and
the image and the model can differ only for a loss detected in that time.
An interval dated from a lock loss is detected less than 128 ticks after its
start plus 48 ticks, which is less than the shortest slice time of 256 ticks.

9 Resets
========

Every clock domain has its own reset, asserted asynchronously and released
synchronously. A domain's reset also returns that domain's registers to their
reset values, with two exceptions. The sync settings, the epoch, the sync
count and the reference-lost intervals of the ts domain return only with the
full-device reset, because every relock asserts the ts reset. The charge and
walk tables keep their contents through a cluster reset. No port accepts a
transfer while the logic behind it is in reset.

A reset of one domain reaches the logic of another domain only through
synchronizers of that domain's clock, as section 10 lists them, and never as
data or an asynchronous clear taken straight from the reset. It therefore
takes effect there on a clock edge, two or three cycles after it is asserted,
or four when a synchronizer flip-flop resolves late.

The effect of a reset of each domain alone is given in the following table.

=============  ================================================================
Domain         Reset of the domain alone
=============  ================================================================
osc            only with the full device
ts             commands, sync capture and the sensor-sync sequencer restart,
               and a sensor sync follows. Board time, the reference outputs,
               the sync settings, the epoch, the sync count, the
               reference-lost intervals and waiting status records are kept.
word_left,     the four receivers of that side retrain; the hits left in
word_right     their FIFOs are discarded at the cluster side and counted in
               each receiver's FLUSHED_HITS
cluster        engines, merger and framer restart empty; hits in banks, carry
               and hold buffer are lost; the hit FIFOs and record FIFO are
               flushed; hits that arrive meanwhile are dropped and counted;
               the framer sends a status record and a periodic marker first
sdram          the SDRAM is initialized again and every region is emptied;
               the record and read FIFOs are flushed
host           the bridge and read FIFO are flushed and a packet in flight is
               abandoned; the ring read pointer has not moved, so the packet
               is sent again whole; register commands in flight get no reply
=============  ================================================================

A full-device reset clears every domain and board time. Registers can be
accessed from the first cycle after a domain's reset ends.

Each side of a dual-clock FIFO is cleared at once by its own reset and learns
of the other side's reset through a synchronizer. From the cycle in which it
sees that reset it empties itself and refuses transfers until the other
side's reset has ended. The record, read and status record FIFOs restart
through a flush handshake, in which each side zeroes its Gray pointer only
while the other side is stopped. They take transfers again at most 18 cycles
of the slower clock after the later of the two resets ends. Before a side
sees the other side's reset it keeps working, and a transfer in those cycles
has the outcome given in the following table.

=============================  ================================================
Transfer                       Outcome
=============================  ================================================
write while the read side is   taken, then discarded with the words already
in reset                       stored
read while the write side is   a word written before that reset, in order; the
in reset                       word whose write meets the reset is never read,
                               and the words still stored when the read side
                               sees the reset are discarded
hit written while the cluster  taken, then discarded with the flush, or
side of its hit FIFO is in     delivered after the cluster reset when that
reset                          reset ends before the hit has crossed
=============================  ================================================

The ring buffer's views of the host and sdram resets and the crossing of the
reference-lost intervals are described with their units, in section 6 of the
Wainfleet DAQ Ring Buffer Unit document and section 6 of the Wainfleet DAQ
Control Unit document.

10 Clock Crossings
==================

Every crossing between asynchronous clocks is listed below with its
synchronizer. The routed-delay bound of each is checked after place and route.

=============================  ==============  ================================
Crossing                       Domains         Synchronizer
=============================  ==============  ================================
hit FIFO, one per sensor       word to         dual-clock FIFO, Gray pointers,
                               cluster         two flip-flops
hit FIFO flush, one per        word to         level, two flip-flops; the
sensor                         cluster         pointers have no reset
flush acknowledge, one per     cluster to      level, two flip-flops, cleared
sensor                         word            by the cluster reset
record FIFO                    cluster to      dual-clock FIFO, Gray pointers
                               sdram
record FIFO flush request      cluster to      level, two flip-flops, each
and acknowledge                sdram, sdram    way
                               to cluster
read FIFO                      sdram to host   dual-clock FIFO, Gray pointers
read FIFO flush request and    sdram to host,  level, two flip-flops, each
acknowledge                    host to sdram   way
status record FIFO             ts to cluster   dual-clock FIFO, Gray pointers
status record FIFO flush       ts to cluster,  level, two flip-flops, each
request and acknowledge        cluster to ts   way
packet done                    host to sdram   toggle without reset, two
                                               flip-flops
host buffer ready              host to sdram   level, two flip-flops, set by
                                               the host reset
host reset view                host to sdram   level, two flip-flops
sdram reset view               sdram to host   level, two flip-flops
board time                     ts to word,     Gray code, two flip-flops; one
                               cluster         bit changes per tick
register bus request           host to every   toggle with held data, two
                               domain          flip-flops
register bus acknowledge       every domain    toggle with held data, two
                               to host         flip-flops
reference edge count           ref to osc      Gray counter, two flip-flops
reference selection            osc to ts,      level, two flip-flops
                               cluster
reference lost                 osc to ts       pulse, toggle without reset,
                                               two flip-flops
receiver events, 24 pulses     word to         pulse, toggle without reset,
                               cluster         two flip-flops
link trained                   word to ts      level, two flip-flops
link masked                    word to         level, two flip-flops
                               cluster
links-up lamp                  word to osc     level, two flip-flops, behind
                                               an AND-OR of the 16 trained
                                               and masked bits, which can
                                               glitch the lamp for a cycle
reset requests                 host to osc     toggle, two flip-flops
retrain requests               osc to word     toggle, two flip-flops
epoch and loss intervals       ts to cluster   toggle without reset, with held
                                               data
cluster copy pending           cluster to ts   level, two flip-flops, set by
                                               the cluster reset
PLL lock                       none to osc     level, two flip-flops
timing PLLs locked             osc to ts,      level, two flip-flops
                               cluster
SDRAM read capture             capture to      same frequency, fixed phase,
                               sdram           timed by place and route
=============================  ==============  ================================

For every crossing of held data or Gray code, the routed delay from the
source register to the first synchronizer stage must be less than one period
of the faster of the two clocks. The flush handshakes need the same bound
between a Gray pointer and the request and acknowledge of its side, because
a side takes up the other side's zeroed pointer three cycles after it sees
the handshake end.

11 Sizes and Margins
====================

The main rates and budgets are derived below from the figures of this
specification.

===================================  =========================================
Quantity                             Derivation
===================================  =========================================
Link peak per sensor                 2 x 400 Mb/s x 0.8 / 48 = 13.33 Mhit/s,
                                     the word rate, which bounds the 13.28
                                     Mhit/s left with the idles
Sustained load                       8 x 6 Mhit/s = 48 Mhit/s
Cycles per slice                     51.2 us x 90 MHz = 4,608
New hits per slice at link peak      13.33 Mhit/s x 51.2 us = 682
Carried hits per slice at link peak  682 x (6.4 + 1.6 + 0.256) / 51.2 = 110
Sort and sweep budget                4,608 / (682 + 110) = 5.8 cycles per hit
Same at 6 Mhit/s                     4,608 / (307 + 50) = 12.9 cycles per hit
Sort time at link peak               at most 2.69 cycles per hit (slicer
                                     testbench, seeds 1 to 4, f69f73f)
Hit FIFO fill at link peak           512 / 13.33 Mhit/s = 38.4 us with no reads
Engine rate at slice shift 12 and    a window just over 1,024 hits leaves a
above                                short remainder that closes while the
                                     full bank is sorted and swept, and the
                                     slicer waits for a bank, so one sensor
                                     loses hits from about 9.6 Mhit/s,
                                     none at 6 Mhit/s (engine rate runs,
                                     8f4ad97)
Receiver delay, 7 symbols of skew    75 ns + 7 x 25 ns = 250 ns, within the
                                     default D_rx of 256 ns
Records at four hits per cluster     48 / 4 = 12 M records/s, 144 MB/s
SDRAM raw bandwidth                  125 MHz x 4 B = 500 MB/s
SDRAM load                           144 MB/s written + 144 MB/s read = 288
                                     MB/s, 58% of raw against 70% assumed
SDRAM with 256-word bursts           about 94% of raw, 470 MB/s, so the load
                                     is 61% of it
Packet rate                          2,040 B every 10.5 to 10.7 us = 191
                                     to 194 MB/s with a backlog in region 0
                                     only or in both regions, and every
                                     11.2 to 11.5 us = 178 to 182 MB/s
                                     while 144 MB/s is written, against
                                     144, with the bridge taking a word in
                                     every host cycle (packet rate runs,
                                     8f4ad97)
Region 0 stall time                  60 MiB / 144 MB/s = 0.44 s
Bridge bandwidth                     100 MHz x 4 B = 400 MB/s against 144
Carry at link peak, W = 1.6 us       13.33 Mhit/s x 8.256 us = 110 of 1,024
===================================  =========================================

The SDRAM efficiency of a burst and the packet cycle are derived in section 3.4
of the Ring Buffer Unit document.

The buffers of the data path and the control units are given in the following
table, with the block RAM (EBR) that each takes. An EBR holds 1,024 entries of
18 bits or 512 of 36 bits.

======================================  ==========  ====  ===========  ==========
Buffer                                  Entries     Bits  EBR each     EBR in all
======================================  ==========  ====  ===========  ==========
hit FIFO, one per sensor                512         94    3            24
slice bank, two per engine              1,024       54    3            48
column heads, one per engine            2 x 256     18    1            8
sort buckets, one per engine            row and     18    1            8
                                        time lists
charge and walk tables, two per engine  1,024       10    1            16
sweep store and carry, one per engine   2,048       63    7            56
sweep label tables, two per engine      2,048       13    2            32
sweep partial sums, one per engine      2 x 64      144   1            8
status record FIFO, control             16          96    0 (LUT RAM)  0
record FIFO, ring                       16          97    0 (LUT RAM)  0
staging buffer, ring                    384 + 128   32    1            1
read FIFO, ring                         512         33    1            1
packet buffer, ring                     512         33    1            1
command buffer, host                    32          33    0 (LUT RAM)  0
======================================  ==========  ====  ===========  ==========

The resources of every unit are compared with the plan in the following
table. COMB cells are the LUT4 sites that nextpnr-ecp5 reports, carry logic
included, and the figures come from the out-of-context unit runs named in the
last column, each recorded in runs/.

===================  =====  =========  ======  ========  ========  ====================================
Unit                 Count  LUTs,      COMB    EBR,      EBR       Run
                            plan each  each    plan      each
                                               each
===================  =====  =========  ======  ========  ========  ====================================
receiver             8      800        1,090   2         3         receiver out of context, f787081
slicer and sorter    8      2,000      2,189   6         7         slicer placement run 27, f69f73f
sweep                8      1,700      6,309   3         10        sweep out of context, f83d3e4
tables, moments      8      1,300      934     6         3         record builder out of context,
                                                                   df2cc39, and the tables' 2 EBR
merger               1      1,800      4,669   4         5         merger out of context, 4d5d613
framer and ring      1      2,000      7,123   6         3         framer 347412f and ring a24b3f2,
                                                                   each out of context
host                 1      1,600      1,578   4         0         host out of context, 9ef8ddf
control              1      1,000      1,867   1         0         control out of context, 7f570bd
===================  =====  =========  ======  ========  ========  ====================================

Eight engines and receivers at these figures need about 85,000 COMB cells before the
merger, framer, ring, host and control, so the design does not fit the
device's 83,640 until the sweep and the slicer come close to their plan
figures. The packing of the whole design is recorded in the run record of
the whole design.

.. ============================================================================
.. control.rst : sensor command and timing control unit
.. ============================================================================

=======================================
Wainfleet DAQ Control Unit (wf_control)
=======================================

1 Design
========

The control unit runs in the ts domain at 40 MHz. It keeps board time, drives
the 40 MHz reference and the 40 Mb/s command line of every sensor, aligns the
sensor coarse counters to board time with the sensor sync, captures the
timing-system sync as the run epoch and keeps the reference-lost interval of
every sensor. Epoch, intervals and status records cross into the cluster
domain inside the unit.

The unit is built from four parts. ``wf_sensor_command`` serializes command
frames and schedules the sensor sync, ``wf_loss_intervals`` keeps the epoch
and the intervals and copies them to the cluster domain, ``wf_control_status``
turns ts-domain events into status records, and ``wf_control`` holds board
time, the sync capture, the output primitives and the registers, which are
described in the control register map.

2 Sensor Commands
=================

2.1 Line and bit timing
-----------------------

Each sensor has its own command pair. Both the reference pair and the command
pair of a sensor are driven through ODDRX1F primitives on clk_ts, the reference
with D0 = 1 and D1 = 0 and the command with both data inputs equal to the
command bit, so the two pairs have the same output latency.

A command bit occupies exactly one reference period at the pads, from one
rising edge of sensor_ref to the next, and changes only at rising edges. The
sensor must sample sensor_cmd on the falling edge of sensor_ref, half a period
after the bit changes, which leaves 12.5 ns for skew between the two pairs.
The sensor coarse counter advances on the rising edges of sensor_ref.

On the board side, the bit held in the command register while board time
equals t occupies one reference period at the pads, called period t, and the
rising edge that starts it is called edge t. Edge t leaves the pad one ts
cycle after board time becomes t, which is the output latency of the ODDRX1F
model. This latency is the same for every bit and is part of the path that
the SYNC_DELAY register compensates (Section 2.5).

2.2 Frame
---------

The line idles at 0. A frame is 40 bits long and is sent most significant bit
first. Its fields are given in the following table.

=======  ========  ============================================================
Bits     Field     Meaning
=======  ========  ============================================================
39:36    start     4'b1010
35:32    code      command code
31:24    address   sensor register address, zero for a sensor sync
23:8     data      register data, or the counter value V of a sensor sync
7:0      check     CRC-8 over bits 35:8
=======  ========  ============================================================

The check is a CRC with polynomial x^8 + x^2 + x + 1, initial value zero, no
reflection and no final inversion, computed over the 28 bits 35:8 in the order
they are sent.

The board leaves at least 8 idle bits between two frames, so frames start at
most every 48 periods. After a ts reset the line stays idle for at least 48
periods before the first frame, so a sensor that was cut off in the middle of a
frame has finished it. A sensor that is idle takes the first 1 it samples as
bit 39 of a frame and takes the next 39 bits without looking at their values.
It then returns to idle. A frame whose start field is not 1010, whose check
does not match or whose code is unknown is ignored as a whole.

Three complete frames are given below as examples, written as 40-bit
hexadecimal numbers.

=============================================  ================
Frame                                          Bits 39:0
=============================================  ================
sensor sync, V = 0x0000                        0xA100000016
sensor sync, V = 0x8000                        0xA1008000A0
register write, address 0x12, data 0xBEEF      0xA212BEEF42
=============================================  ================

2.3 Codes
---------

The command codes are given in the following table. Codes 0 and 3 to 15 are
reserved, and the sensor ignores them.

======  ===============  =====================================================
Code    Command          Action in the sensor
======  ===============  =====================================================
1       sensor sync      load the coarse counter with V (Section 2.4)
2       register write   write data to the sensor register at address
======  ===============  =====================================================

A register write takes effect in the sensor no later than 8 periods after the
period of bit 0. The sensor registers themselves belong to the sensor module
and are not defined here.

2.4 Sensor sync in the sensor
-----------------------------

When bit 0 of a valid sensor sync frame is sent in period t, the sensor
coarse counter holds V during period t + 4 and advances by one at every
rising edge after that, so it holds V + n (modulo 2^16) during period
t + 4 + n. The counter counts normally up to and including period t + 3.

2.5 Sensor sync on the board
----------------------------

A sensor sync is placed on a board-time boundary B, a multiple of
2^SYNC_BOUNDARY ticks, and the SYNC_DELAY register gives the delay in whole
ticks from the command register to the counter of the sensor (output
primitives, cable and sensor input). The unit sends the frame so that bit 0
is in the command register while board time equals B - SYNC_DELAY - 4, which
puts bit 39 there at B - SYNC_DELAY - 43, and sets V to bits 15:0 of B.

As a result the sensor counter holds bits 15:0 of u + SYNC_DELAY during every
period u from B - SYNC_DELAY onwards. With SYNC_DELAY equal to the real path
delay, the counter at the sensor equals bits 15:0 of board time.

SYNC_BOUNDARY ranges from 7 to 16 (default 10, 25.6 us), and SYNC_DELAY from
0 to 63 ticks (default 0). A sync request is taken in the first ts cycle in
which it is pending, both timing PLLs are locked and the line has been idle
for 8 periods. B is then the first boundary at or above the board time of
that cycle plus SYNC_DELAY + 47, so bit 39 is sent at least 4 ticks after the
request is taken and a sync waits at most 2^SYNC_BOUNDARY + SYNC_DELAY + 95
ticks once the PLLs are locked. No other frame starts between the take and B.
The same frame is sent to all eight sensors in the same periods, and
sensor_sync_done pulses for every sensor in the ts cycle in which board time
equals B.

3 Board Time and Timing-System Sync
===================================

Board time is a 48-bit counter of clk_ts that advances in every cycle. Only
rst_device_ts clears it, so it counts through a ts reset and through every
relock of the timing PLLs.

ts_sync_pad passes two synchronizer registers and an edge detector. A rising
edge is one timing-system sync. The epoch of a sync is the board time of the
ts cycle in which the pad rose, assuming that the first register catches the
rise at the next edge, which is the board time two cycles before the edge is
detected. Every sync sets the epoch and advances the sync count, which counts
syncs since the full-device reset. A sync never touches board time. A pad that
is already high when rst_ts ends is not taken as a sync.

4 Sensor Sync Sequencer
=======================

A sensor sync is requested at start-up (every release of rst_ts), at every
rising edge of plls_locked_ts and by a write to SYNC_CONTROL. Requests that
arrive before the pending one is taken are served by it, and a request in the
cycle of the take is served by the sync being taken. A request waits while the
timing PLLs are unlocked, and a generic command can go in the meantime. Once
the PLLs are locked the pending sync takes the line before any waiting
generic command.

Generic commands are written to COMMAND_WORD and started by COMMAND_ISSUE,
whose bits 7:0 select the sensors that receive the frame. The frame is built
when the issue is accepted. One command can wait for the line, and an issue
while one waits is refused and counted. Sensors that are not selected see an
idle line during the frame.

5 Reference-Lost Intervals
==========================

5.1 Rules
---------

Each sensor has a current and a previous interval. When ref_lost_ts pulses,
every sensor whose current interval is closed moves it to the previous
interval and opens a new one with start = t - 48 and end = all ones. Here t is
the board time of the pulse, or the board time at which plls_locked_ts fell
if that was less than 128 ticks before the pulse. A sensor whose interval is
already open keeps it.

The timing PLLs usually lose lock two or three periods after the last
reference edge, and the monitor needs two bad windows before it reports the
loss, so the fall of the lock is the earlier and closer sign. The clock block
holds the ts domain only after the loss has crossed into it, so both are seen
on a running clk_ts. Every fall of plls_locked_ts counts, including the one
that a ts reset causes by clearing its synchronizer, so a loss less than 128
ticks after the start of a ts reset is dated from that reset. A loss that
happens while the ts domain is already held for a relock does not reach the
unit, as the Clock and Reset Plan describes in section 5.

A sensor s is ready to close when ref_selected_ts, plls_locked_ts and
trained_ts[s] are high and a sensor sync has completed since ref_selected_ts
last rose. A loss clears the completed syncs, and so does ref_selected_ts
low. At every timing-system sync, every open interval of a ready sensor closes
with end = the epoch of that sync. A sensor that is never trained keeps its
interval open and holds back only itself.

With no interval, start and end are both all ones. The reset values are the
same, and only rst_device_ts resets the intervals, the epoch and the sync
count, because every relock asserts rst_ts.

5.2 Steps
---------

The state changes in steps, one loss or one sync at a time, and only while
the crossing to the cluster domain is idle. An event that arrives while the
crossing is busy waits in a slot of its own kind, and the older event is
applied first. A loss and a sync in the same cycle are taken as the sync first.
A second loss that arrives while the first waits is dropped, so the interval
keeps the earlier start. A second sync that arrives while the first waits
updates the epoch and the count, and its ready sensors join those of the
first, which closes them at the first sync. The crossing is busy for about
three ts cycles and three cluster cycles after each step, so these merges
need events closer than about 0.2 us, or a stopped cluster clock.

6 Crossing to the Cluster Domain
================================

The intervals, the epoch of the last applied sync and the sync count cross
together as held data with a toggle. A step changes the ts copy and flips the
toggle at the same edge. The cluster side sees the toggle through two
registers and copies the whole state in the cycle after the change, and the
ts side changes the state again only after the acknowledge toggle has come
back through two registers. The cluster-side values therefore change only in
the cycle after a toggle change, and always to a state that the ts side held.
epoch_valid pulses with a copy that carries a new epoch.

The toggles, the epoch flag sent with them and their synchronizers have no
reset, so a reset of either side alone neither makes nor loses a toggle
change. Each side takes only its own reset. The cluster side holds a
copy-pending flag from its reset until its first copy after it, and the ts
side sees that flag through two flip-flops. After every ts reset, and while
it sees the flag, the ts side sends its whole state again, so a cluster reset
leaves the intervals at none only until the copy arrives. That copy pulses
epoch_valid when at least one sync has been seen and its sync count differs
from the one the cluster side holds. A cluster reset therefore brings the
epoch again, and a ts reset alone, such as the one of every relock, makes no
second epoch record. The cluster-side outputs are reset only by rst_cluster.
The cluster side echoes the toggle through its own reset, but not while its
clock is stopped, and steps then wait in their slots until the clock runs
again. The spec's routed-delay rule applies to every path from the ts copy to
the cluster registers.

7 Status Records
================

Four kinds of event become status records, and their codes and fields are in
the status table of the control register map. Each kind has one pending flag.
An event that arrives while its kind is still pending is merged into the
waiting record, which then carries the latest values, and the merge is
counted. Records pass a 16-entry dual-clock FIFO to the cluster domain.

The pending flags and the write side of the FIFO are reset only by
rst_device_ts, so the record of a loss survives the ts reset of the relock
that follows it. A cluster reset flushes the FIFO, and records waiting in it
are lost, with those written before the ts side sees the reset.

8 Resets
========

The effect of each reset on the unit is given in the following table.

=============  ================================================================
Reset          Effect
=============  ================================================================
rst_ts         command line idle for 48 periods, frame in progress cut, sync
               request pending again, sync capture, counters, COMMAND_WORD
               and the completed-sync flags cleared; board time, reference
               outputs, sync settings, intervals, epoch and status records kept
rst_device_ts  everything above, board time, sync settings, intervals, epoch,
               sync count, time of the last lock loss and pending status
               records cleared
rst_cluster    cluster-side intervals to none, epoch and count to zero, status
               FIFO flushed; the state is sent again after the release
=============  ================================================================

9 Ports
=======

The ports follow the module interfaces and are listed in the following table.

=================  ===  =====  =========  =========================================
Port               Dir  Width  Clock      Function
=================  ===  =====  =========  =========================================
clk_ts             in   1                 40 MHz timestamp clock
rst_ts             in   1      ts         ts domain reset
rst_device_ts      in   1      ts         full-device reset, released in ts
reg_req            in   46     ts         register request, ts block
reg_rdata          out  32     ts         read data, cycle after the strobe
board_time         out  48     ts         free-running board time
ts_sync_pad        in   1      async      timing-system sync
sensor_ref_pad     out  8      ts         40 MHz reference, ODDRX1F output
sensor_cmd_pad     out  8      ts         40 Mb/s command line, ODDRX1F output
ref_selected_ts    in   1      ts         reference selected, synchronized
ref_lost_ts        in   1      ts         pulse, reference loss detected
plls_locked_ts     in   1      ts         both timing PLLs locked, synchronized
trained_ts         in   8      ts         link trained per sensor, synchronized
sensor_sync_done   out  8      ts         pulse per sensor in the cycle of B
clk_cluster        in   1                 90 MHz cluster clock
rst_cluster        in   1      cluster    cluster domain reset
lost_start         out  8x2    cluster    interval starts, [s][0] current, [1] previous
lost_end           out  8x2    cluster    interval ends, all ones while open
epoch_valid        out  1      cluster    pulse, new epoch and count
epoch              out  48     cluster    epoch of the last applied sync
sync_count         out  32     cluster    syncs since the full-device reset
status_valid       out  1      cluster    status record stream
status_ready       in   1      cluster    status record stream
status_record      out  96     cluster    status record, word 0 in bits 95:64
=================  ===  =====  =========  =========================================

10 Verification
===============

``tests/ctrl/run.sh`` builds ``tb_control`` with Verilator and runs it. The
testbench drives the pads into eight sensor receivers that decode frames and
count reference edges exactly as Section 2 describes, and a behavioural
ODDRX1F with one cycle of latency. It checks the following:

* the counter of every sensor against bits 15:0 of u + SYNC_DELAY in every
  period u from B - SYNC_DELAY on, with delays 0 and 5 and boundaries of 2^8
  and 2^10 ticks, the old count in the period before the load when the delay
  changes, and every sync on its boundary,
* a pad that is high when a ts reset ends is not taken as a sync,
* no sync while the PLLs are unlocked, syncs at start-up, on request, after a
  lock rise and after a ts reset, and a command that waits for a sync,
* generic commands to selected sensors only, back-to-back frames with a gap of
  at least 8 periods, a frame with a reserved code whose bit 35 is set, a
  refused second issue and the counters,
* a frame cut by a ts reset is rejected by the sensor, board time advances by
  one in every cycle through it, the reference keeps running and a register
  is read in the first cycle after the release,
* the epoch register and the cluster-side epoch and count,
* intervals opened and closed by the rules of Section 5, a dead link that
  keeps its interval, a loss followed by a relock with the status stream
  stalled, a loss from 0 to 7 ticks after a sync, and losses 127 and 128
  ticks after a lock loss, of which only the first is dated from it,
* every change of the cluster-side intervals against the states the ts side
  held, and the state sent again after a cluster reset,
* three syncs behind a crossing whose cluster clock is stopped, of which the
  last two are merged,
* the count and the fields of the status records, every register, and the
  board-time latch across a carry into bit 32.

The run at commit 63670f1 makes 7,711 counter checks, 608 checks of the
periods between a load and its boundary, 16 syncs, 122 status records and 25
cluster-side changes and passes. With the reserved-code frame added, the run
at commit 7f570bd makes 7,967 counter checks and the same other counts, and
passes. With ``COVERAGE=1`` it reports the line
coverage of the unit's files given in the following table.

=====================  ==============
File                   Lines executed
=====================  ==============
wf_control.sv          77 of 80
wf_sensor_command.sv   92 of 93
wf_loss_intervals.sv   116 of 116
wf_control_status.sv   27 of 27
=====================  ==============

Hand mutations of the frame timing, the CRC polynomial, the frame gap, the loss
lead, the step order, a step while the crossing is busy, the status reset and
the sync-settings reset each made it fail. On the serial check, a changed
polynomial, a check that starts at bit 37 or at bit 34, a loss lead one tick
short and sync edges found on 9 bits of board time each made it fail. A check
that starts at bit 36 is the same function, because that bit is always zero. The sensor model is the unit's own
reading of Section 2. Gate-level simulation was not done for this unit.

The same script then builds ``tb_ref_loss``, which joins the clock block, the
status crossings as the top level wires them, and the unit. It uses the PLL,
edge clock and divider models of the top-level testbench with a PLL lock time
of 2 us. Once ref is selected, the reference is stopped eight times, each
stop 53.1 ns later in the monitor window than the one before. In every stop
the PLL model drops lock before the monitor decides, and clk_ts stops for at
least 400 ns while the PLLs are held in reset. The testbench checks that one
loss reaches the ts domain, that all eight sensors open the same interval,
and that it starts no later than the first cycle of the last good window
(moved three osc cycles earlier to refer it to the pad), no more than 64
ticks before the first missing edge and more than 48 ticks before the
detection. A timing-system sync closes the interval after the reference
returns. A forced switch to osc with the PLLs locked must open an interval 48
ticks before a detection that comes at most 8 ticks after the selection
fell.

The run at commit 63670f1 makes 214 checks and passes. Its intervals are
given in the following table, in ticks from the first missing reference
edge.

====  ===============  =================  =========
Stop  Interval start   Last good window   Detection
====  ===============  =================  =========
0     -43              -18                +38
1     -44              -25                +31
2     -43              -31                +25
3     -44              -21                +35
4     -44              -27                +29
5     -43              -16                +40
6     -43              -23                +33
7     -42              -29                +27
====  ===============  =================  =========

The forced switch was detected 3 ticks after the selection fell. The same
testbench on the RTL before this change sees no loss reach the ts domain and
opens no interval (44 of 214 checks fail). Without the lock rule the
intervals start 8 ticks after the last good window, and with the ts domain
held from the start of the notice step no interval opens.

``tests/ctrl/xcheck.sh`` runs the unit in Icarus with four-state values for
3,000 ts cycles after reset with idle inputs and finds no unknown value on any
control output. It was seen to fail when a reset value was removed. It covers
the idle unit only.

11 Implementation
=================

``tests/ctrl/ooc.sh`` synthesizes the unit with ``synth_ecp5 -nowidelut`` and
places it out of context with nextpnr-ecp5 (``--85k --package CABGA756
--speed 8 --out-of-context --placer static``). An out-of-context run has no
I/O cells, so each ODDRX1F is replaced by a fabric register for this run only.
The results are recorded in the control out-of-context run record.

Most of the flip-flops hold the intervals twice, 1,536 bits in each domain.
The cluster-side copy drives the lost_start and lost_end ports, and the ts-side
copy is what the crossing sends again after a reset of either side (Section
6), so 3,072 flip-flops are fixed by the ports and that rule. The LUTs lie
mainly in the register read multiplexer, the status record multiplexer and the
48-bit arithmetic of board time, the epoch, the loss start and the sync
boundary.

The sensor command serializer computes the check bit by bit as the body goes
out, so neither frame needs a parallel CRC. The sync sequencer finds its load
and boundary edges on the low 17 bits of board time, because both lie less
than 2^17 ticks after the take, and rounds the boundary in one addition. A
loss is dated from the age of the last lock loss rather than from a stored
time, since board time and the age advance together. The register read and
the status record are ORs of gated values. None of these changes alters a
frame, an interval, a record or a register value in any cycle.

The runs at commits e0b52e2, before these changes, and 7f570bd give the
figures in the following table.

=======================  ===========  ===========
Figure                   e0b52e2      7f570bd
=======================  ===========  ===========
TRELLIS_COMB             2,125        1,867
TRELLIS_FF               4,486        4,328
TRELLIS_RAMW             23           24
clk_ts                   130.80 MHz   138.56 MHz
clk_cluster              225.84 MHz   215.33 MHz
ts to cluster, max       3.83 ns      4.04 ns
=======================  ===========  ===========

Both clocks pass their constraints of 53 and 120 MHz, and the longest
crossing path stays inside the 11.1 ns period of clk_cluster. The flip-flop
counts include the eight fabric registers that stand in for the ODDRX1F
primitives. The unit stays above its plan of 1,000 LUTs, and the control
out-of-context run record gives the remaining share of each part.

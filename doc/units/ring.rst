==================
Ring Buffer Unit
==================

1 Design
========

The ring buffer unit ``wf_ring`` takes records from the framer in the cluster
domain, stores them in 64 MiB of 32-bit SDR SDRAM as two rings (regions), and
hands them to the host bridge in data packets of whole records. Region 0 holds
cluster records, markers and epoch records, and region 1 holds status records.
The unit spans four clocks: the record FIFO is written in the cluster domain,
the rings are kept in the sdram domain (125 MHz), read data is captured on the
sdram_capture clock, and the packets leave in the host domain.

The data path is a record FIFO (cluster to sdram), a staging buffer that splits
records into words per region, the ring writer, the SDRAM controller, the ring
reader, a read FIFO (sdram to host) and a packet buffer in the host domain. A
region table in the sdram domain holds the pointers of both rings. The writer
advances a write pointer by whole records after each burst, and the reader
moves the read pointer only when the bridge reports that a packet was handed
to the bridge chip in full.

The blocks are listed in the following table.

====================  ===========  ===============================================
Block                 Clock        Function
====================  ===========  ===============================================
``wf_ring_records``   cluster to   record FIFO, 16 records of 97 bits in
                      sdram        distributed RAM, head read in place
``wf_ring_stage``     sdram        splits records into words, one 512-word RAM
                                   shared by the two regions (384 and 128 words)
``wf_ring_core``      sdram        registers, region table, writer, reader,
                                   arbiter
``wf_sdram_ctrl``     sdram,       SDRAM start-up, refresh, bursts, read capture
                      capture
``wf_async_fifo``     sdram to     read FIFO, 512 words of 33 bits (one EBR)
                      host
``wf_ring_host``      host         packet buffer, 512 words of 33 bits (one EBR),
                                   packet-done toggle
====================  ===========  ===============================================

2 Ports
=======

The ports are fixed by the module interfaces and are listed in the following
table.

=========================  ===  =====  ==========  ================================================
Port                       Dir  Width  Clock       Function
=========================  ===  =====  ==========  ================================================
rec_valid, rec_ready       io   1      cluster     record stream from the framer
rec_region                 in   1      cluster     0 for region 0, 1 for region 1 (status)
rec                        in   96     cluster     record, word 0 in bits 95:64
reg_req, reg_rdata         io   --     sdram       register port, 0x000-0x0FF of the sdram block
sdram_clk_o                out  1      sdram       clock enable for the forwarded SDRAM clock
sdram_cs_n .. sdram_we_n   out  1      sdram       command, registered
sdram_ba, sdram_a          out  2, 13  sdram       bank and address, registered
sdram_dqm                  out  4      sdram       byte masks, registered
sdram_dq_o, sdram_dq_oe    out  32, 1  sdram       write data and its output enable, registered
sdram_dq_i                 in   32     capture     read data from the pads
capture_phase_step, dir    out  1      sdram       held low, the capture phase is fixed
pkt_valid, pkt_ready       io   1      host        packet words to the bridge, header first
pkt_data, pkt_last         out  32, 1  host        word and last-word flag
pkt_done                   in   1      host        pulse: the packet just ended reached the chip
=========================  ===  =====  ==========  ================================================

The top level drives ODDRX1F with D0 = 0 and D1 = ``sdram_clk_o``, so the pad
carries an inverted copy of clk_sdram once the controller leaves reset. The
unit has four parameters: ``INIT_CYCLES`` (25,000, which is 200 us),
``REFRESH_CYCLES`` (975, which is 7.8 us), ``READ_LATENCY`` (4, set to 5 by
the top level, section 3.3) and
``FLUSH_IDLE`` (256 cycles).

3 SDRAM Controller
==================

3.1 Bursts
----------

The controller uses full-page bursts. The mode register is 0x037 (full page,
sequential, CAS latency 3, programmed write burst length). Every burst opens one
row, moves up to 256 words within a 256-word block of that row, and closes the
row again, so no bank is left open between bursts. A write burst ends with a
burst terminate in the cycle after its last word and a precharge one cycle
later. A read burst of three or more words ends with a precharge in the cycle
after its last read slot, which cuts the burst after CL - 1 more words. A
shorter read ends with a burst terminate and a precharge once tRAS is met.

A word address is split as row = address[23:11], bank = address[10:9] and
column = address[8:0]. Region bases and sizes are multiples of 256 words, so a
block never crosses a row.

3.2 Timing figures
------------------

The controller is built for the following figures of a typical 125 MHz part.
They are assumed figures and must be checked against the data sheet of the
fitted device.

=========  ======  ==================================================
Figure     Cycles  Use
=========  ======  ==================================================
tRCD       3       active to read or write
tRP        3       precharge to active or refresh
tRAS       6       active to precharge
tRC        8       active to active, met by tRAS + tRP
tRFC       9       refresh to any command
tWR        2       last write word to precharge
tMRD       2       mode register to any command
CL         3       read to first data
refresh    975     7.8 us between auto refreshes
=========  ======  ==================================================

After reset the controller waits ``INIT_CYCLES``, precharges all banks, issues
eight auto refreshes and loads the mode register. It drives a deselect during
the wait, because the pad clock stops while the controller is in reset and the
SDRAM must see a deselect before its first command. A refresh is issued between
bursts, so it waits at most one burst (264 cycles) behind its timer, and the
average interval stays 7.8 us.

3.3 Read capture
----------------

Read data is registered on clk_sdram_capture and then on clk_sdram. Both clocks
come from one PLL at one frequency with a fixed phase, so the transfer is a
same-frequency path timed by place and route. ``READ_LATENCY`` counts the
cycles from a read command leaving its pin register to its word in the
clk_sdram register. It depends on the board's clocking, so the top level sets
it, and it is derived below.

The SDRAM clock rises at each falling edge of clk_sdram and reaches the SDRAM
after its output DDR register, pad and trace. With CAS latency 3 the word is
driven tAC after the second following SDRAM edge and held tOH after the third,
and it reaches the capture register after the trace, the input buffer and
the routing. The pads, the board and the routing add 4.9 to 6.7 ns to the
round trip, which is too much to leave out. The times of one read are given
in the following table, in ns after the clk_sdram edge that launches the READ.
They are taken from Wainfleet DAQ External Interface Timing (section 2.5),
whose routing figures come from the io-place run at commit e482be6, and
their part figures are assumed. The net window at the capture register is
what remains after the clock skew, the jitter and the register's setup and
hold are taken off.

==================================================  ================
Event                                               Time (ns)
==================================================  ================
SDRAM clock edge that takes the READ                6.958 to 7.536
word valid at the SDRAM pins, at the latest         28.936
word held at the SDRAM pins, at the earliest until  32.758
word valid at the capture register, net window      32.449 to 34.171
capture clock edge                                  33.400
clk_sdram edge that registers the word              40.000
==================================================  ================

The capture clock lags clk_sdram by 1.4 ns (Wainfleet DAQ Clock and Reset
Plan, section 2), so its edge four periods after the launch takes the word
with 0.951 ns of setup and 0.771 ns of hold margin, and clk_sdram registers it
one cycle later. ``READ_LATENCY`` is therefore 5. The unit's default of 4
belongs to a capture clock at 4 ns and an SDRAM wired straight to the pins,
the clocking of the stand-in testbench (section 9). A top level that adds an
input register in the pad must add one.

3.4 Efficiency
--------------

The cost of one burst in cycles is derived below.

==========================  ==========================  ============
Burst                       Cycles from active to next  Efficiency
                            active
==========================  ==========================  ============
write, 256 words            3 + 256 + 1 + 3 = 263       97.3%
the same after a write      263 + 1 = 264               97.0%
read, 256 words             3 + 256 + 3 = 262           97.7%
read of a 510-word packet   510 + 3 x 6 = 528, plus up  93 to 97%
in three bursts             to 5 idle cycles per burst
refresh                     10 in 975                   1.0%
==========================  ==========================  ============

A write burst that follows the writer's own burst costs one more cycle,
because the writer waits a cycle for its burst limit (section 4.2). Under load
the writer sends whole 256-word blocks, so the mix of reads and writes runs at
about 94% of 500 MB/s, or 470 MB/s. The load is 144 MB/s
written and 144 MB/s read, 288 MB/s in all, which is 61% of that.

The read side also has a packet cycle. The host buffer fills from the read
FIFO at one word per host cycle and hands a packet to the bridge only when it
holds the whole packet, so filling takes 511 host cycles (5.11 us) and
draining another 511 (5.11 us), before the done returns and the next packet is
formed. With the bridge taking a word in every host cycle, full packets of
2,040 bytes start 10.5 to 10.7 us apart on average (191 to 194 MB/s), with a
backlog in region 0 only or in both regions, which take turns. While
144 MB/s of records is written as well, they start 11.2 to 11.5 us apart (178
to 182 MB/s), against the 144 MB/s needed. A refresh or write burst in the
reader's way lengthens a single packet cycle to at most 14.4 us. The figures
are means over 13 packets in eight runs of each case, seven under load
(``make release-packet-rate`` at 8f4ad97).

4 Regions
=========

4.1 Pointers
------------

Each region has a base and a size in KiB, an enable, and three pointers in words
from its base. The fill pointer is the next word to be written, the write
pointer follows the last whole record written, the read pointer is the start of
the oldest record not yet delivered, and each pointer carries a lap bit. A
pointer that reaches or passes the ring end is reduced by the size and its lap
bit is flipped. The fill pointer only ever meets the end, because bursts stop
at block ends. Where the size in words is not a multiple of three a record
straddles the end, so the write and read pointers can step past it. Two
counters are kept beside the pointers: the free words (the size less the words
from the read pointer to the fill pointer) and the ready words (read pointer to
write pointer). Both commits are known a cycle before they are made, so the net
change of each counter is registered then and added in the commit cycle. A
write commit and a read commit of one region in the same cycle both apply.

At reset region 0 has base 0 and size 61,440 KiB (60 MiB), region 1 has base
61,440 KiB and size 4,096 KiB, and both are enabled. Enabling a disabled region
empties it. A base or size may be changed only while the region is disabled and
idle. A base above the SDRAM end wraps the address, and overlapping regions are
not checked.

4.2 Write path
--------------

The staging buffer takes one record every third cycle and writes its three
words into the partition of its region. The record FIFO has no output
register. Its head record is read where it stands in the distributed RAM and
stays there until the staging buffer pops it with its third word, and only
the region bit of the head is registered, from the next read pointer. A
region-1 record that is dropped is popped in the cycle after the decision, so
a drop takes two cycles. A region-0 record waits at the head of
the record FIFO while region 0 is full or disabled, so rec_ready falls and the
framer stalls. A region-1 record that finds region 1 full or disabled is
dropped and counted, so status never stalls the framer. The room of each
partition is registered and counts a record still being written, so a release
is seen a cycle late and a region-1 record can be dropped in that cycle.

The writer works from registered operands. One cycle behind the region table
it holds, per region, the staged words less the partial record, the words left
in the current block and the free space up to 256. One cycle later it holds
the burst limit, the least of the three, and whether the region is due: it has
staged words, free space and a reason to write, which is that the staged words
complete the block, that region 1 holds 48 words or more, or that no record has
arrived for ``FLUSH_IDLE`` cycles. A third register holds the choice.

The writer chooses a region, region 1 first, from the registered choice
(W_IDLE), waits one cycle (W_WAIT) and sizes the burst in the next (W_SIZE)
from the burst limit. After the writer's own commit the limit is current only
from the third cycle on, which is the sizing cycle. The burst may end inside a
record. After the burst the writer forms the new fill and write pointers and
the counter changes (W_SUM) and commits them (W_COMMIT). The write pointer
moves by whole records only, and the staging buffer releases the words of the
whole records. The words of a partial record stay staged until the record is
complete in the ring.

4.3 Read path and packets
-------------------------

The reader forms a packet when a region has ready words, the host buffer is
empty and the read FIFO is up. The regions take turns. In the cycle after the
choice it records the packet in the in-flight register: region, start (the
read pointer), length (the ready words, at most 510) and sequence number. It
then writes the header word into the read FIFO and reads the packet in bursts
that stop at block ends and at the end of the ring, each sized over two cycles.
The words pass a register on their way into the read FIFO, and the last word
carries the last flag. Only one packet is in flight, and the read FIFO and the
host buffer each hold a whole packet, so the reader never waits for space.

The header word is laid out as in the specification: type 1 in bits 31:28, the
region in bits 27:26, the length in words in bits 25:16 and the sequence number
in bits 15:0. Sequence numbers count per region from 0 after an sdram reset.

The host buffer passes a packet to the bridge only when it holds the packet
whole. After the bridge takes the last word it waits for ``pkt_done``, reports
itself ready again and flips a toggle, which has no reset, a cycle later. The
toggle crosses to the sdram domain, where the done is registered after its
gate against the host reset view. The reader
takes it in R_WAIT, where it advances the sequence number and decides the
commit, and commits the read pointer and the counters in the next cycle
(R_DONE). Only then does it form the next packet. A host reset in the cycle of
the done does not undo it.

5 Protocol Rules
================

The message protocol and the pointer pipeline were model-checked in Murphi
before the RTL was written (the ring_messages and ring_pipeline models, run by
``make model``). Each rule below was either found by the models or is a
decision they checked, and each counterexample is a directed test of the unit
testbench.

1. The read pointer moves only on the done of its packet, and the free space of
   the writer is counted from that pointer. A packet in flight is therefore
   never overwritten and can be sent again unchanged. Moving the pointer when
   the packet is formed lets the writer overwrite it (test
   ``hold_done_full``).
2. The in-flight register survives a host reset, so a packet sent again after
   a host reset has the same start, length and sequence number as the first
   copy and is identical to it.
3. The host drops a complete packet that is equal, word for word, to the
   previous complete packet of its region. A sequence number alone does not
   identify a copy, because numbering restarts at 0 after an sdram reset (test
   ``sdram_reset_seq0``). A packet that an enable cancelled and a host reset
   then abandoned is not sent again, and its number is skipped. A packet
   numbered 0 that is not a copy starts a new count.
4. A host reset must never make a done. The models found a toggle that the
   reset clears read as a done, which commits a packet the host never
   received (test ``host_reset_after_done``). The done toggle therefore has no
   reset, and the decision to flip it is registered with a reset, so a host
   reset neither flips it nor takes back a flip already decided. The sdram
   side also drops a done that arrives while it sees the host reset, and the
   reader sends that packet again whole.
5. After an sdram reset the done crossing is ignored for three cycles while its
   synchronizer settles. The SDRAM start-up takes longer, so no real done can
   fall in that window.
6. A packet that is whole in the host buffer when the sdram side resets is still
   delivered, but its done is not sent, because the new ring never formed it.
   The reader forms no packet until the host buffer is empty, so such a done
   could otherwise commit the first packet of the new ring (test ``orphan``).
7. Enabling a region cancels its write burst and its packet in flight. The
   burst's commit is dropped and its words are written again from the staged
   record boundary. The cancelled packet is still read whole from its old
   words, its done commits no pointer but advances the sequence number, and it
   is not sent again after a host reset. Until it has been read, the writer
   starts no burst on its region (tests ``enable_during_packet`` and
   ``enable_during_burst``).
8. Staged words are released only when the writer commits whole records, so a
   cancelled burst loses no record.
9. Every decision that uses a registered level is taken only once the level
   includes the decider's own last commit. The writer sizes its burst two
   cycles after its choice, from a limit two register stages behind the table,
   and the reader takes its packet length a cycle after its choice and commits
   its packet before it returns to R_IDLE. No bypass and no stall after a
   commit is needed. Sizing in the choice cycle or without the wait cycle lets
   the writer write words that are not yet staged, and leaving out R_DONE lets
   the reader form a packet from words it has already sent. A stale copy of
   the other side's pointer only underestimates the free space or the ready
   words.
10. An emptying in the writer's wait cycle cancels the sizing in the next
    cycle, because the fill address and the stale flag of a cancelled packet
    trail the table by one cycle there (test ``enable_near_sizing``).

The models leave out the following. The message model counts whole records and
one burst per packet part, and uses rings of four and two records, two-record
packets, two host resets, one sdram reset and two enable writes, split over
three runs because one run with all of them exceeds five minutes. The pipeline
model has one region, three-word records, four-word blocks, an eight-word ring
and one cycle per SDRAM word. It holds the writer's operand registers, its wait
cycle, the registered done and the read commit cycle, and it leaves out the
arbiter's refresh timing, the controller's command timing, the two-cycle sizing
of read bursts, the register in front of the read FIFO and region 1. It runs in
two parts, one with an enable write and a host reset and one with a host reset
and an sdram reset, because all three together exceed five minutes. Neither
model covers base and size changes, counter saturation or the record FIFO
crossing. The message model still clears the done toggle with the host reset
and lets the sdram side see that reset in the same instant, so it does not
cover the cycles before the sdram side sees the reset. The unit testbench
catches a toggle cleared by the host reset only together with a missing gate,
because in simulation the gate's view of the reset and the toggle cross in the
same cycles.

6 Resets
========

The effect of a reset of one domain on the unit is given in the following
table.

=========  ===================================================================
Domain     Effect on the ring buffer
=========  ===================================================================
cluster    the record FIFO is flushed once the sdram side sees the reset;
           records it takes before then are staged, and the others are lost
           with a record whose staging the flush cuts
sdram      the SDRAM is started again, both regions are emptied and return
           to their reset settings, sequence numbers restart at 0, and the
           record and read FIFOs are flushed; records that the record FIFO
           takes before its cluster side sees the reset are lost; a packet
           whole in the host buffer is still delivered without a done
host       the read FIFO and the host buffer are flushed and the packet in
           flight is abandoned; the read pointer has not moved, so the same
           packet is sent again
=========  ===================================================================

No port takes a transfer while the logic behind it is in reset, and
registers answer from the first cycle after the sdram reset ends. Each domain
sees the reset of another only through synchronizers of its own clock, two or
three cycles after it begins. The record and read FIFOs stop and flush as the
Functional Specification describes in section 9, and take transfers again at
most 18 cycles of the slower clock after the later reset ends.

The sdram side sees the host reset through ``host_view``, a level
synchronizer on rst_host, and the host side sees the sdram reset through
``sdram_view``, a level synchronizer on rst_sdram. Both read as reset while
their own domain is in reset and for two cycles after. Until ``host_view``
rises the reader goes on, so it may still form a packet, write words into the
read FIFO or take a done that was flipped before the reset. The words are
lost with the flush, and the packet is abandoned when the view rises and sent
again once it falls and the read FIFO is up. Until ``sdram_view`` rises the
host buffer may still take words that the sdram side wrote before its reset.
The view then drops a partial packet, and a whole packet is delivered without
a done, as rule 6 of section 5 requires. A level synchronizer catches only a
reset longer than two cycles of its clock, which every host and sdram reset
is, because a request holds a domain reset for 16 osc cycles and a lock loss
holds the sdram reset for at least one osc cycle and three sdram cycles
(Wainfleet DAQ Clock and Reset Plan, section 6).

7 Clock Crossings
=================

The crossings of the unit are listed in the following table.

===================  ===============  ==========================================
Crossing             Domains          Synchronizer
===================  ===============  ==========================================
record FIFO          cluster to       wf_ring_records, Gray pointers and flush
                     sdram            handshake as in wf_async_fifo
read FIFO            sdram to host    wf_async_fifo, Gray pointers, flush
                                      handshake
packet done          host to sdram    toggle without reset, two flip-flops,
                                      gated by the host reset view
host buffer ready    host to sdram    level, two flip-flops
host reset view      host to sdram    level, two flip-flops on rst_host
sdram reset view     sdram to host    level, two flip-flops on rst_sdram
read capture         capture to       same frequency, fixed phase
                     sdram
===================  ===============  ==========================================

8 Resources and Timing
======================

The unit alone was synthesized with ``synth_ecp5 -nowidelut`` and placed out
of context at commit a24b3f2, with the aims of 166 MHz for clk_sdram and
clk_sdram_capture, 120 MHz for clk_cluster and 133 MHz for clk_host. The
results are given in the following table.

==========================  ===============================
Figure                      Value
==========================  ===============================
LUT4 and CCU2C (Yosys)      2,080 and 450
TRELLIS_COMB (nextpnr)      3,516
TRELLIS_FF                  1,780
LUT RAM (TRELLIS_RAMW)      41
EBR and multipliers         3 and 0
clk_sdram, seeds 1 and 2    175.59 and 169.41 MHz
clk_host, seeds 1 and 2     183.45 and 171.47 MHz
clk_cluster, seeds 1 and 2  319.80 and 319.08 MHz
==========================  ===============================

The budget of 2,000 LUTs for framing and ring together is still exceeded,
mainly by the 25-bit pointers, counters and sums of the two regions in the
region table, the writer and the reader, and by the register read
multiplexer (about 340 LUT4). This round took 780 logic cells and 801
flip-flops from the unit, most of them by keeping the counters in LUT RAM
with one adder and by reading the record FIFO in place. The figures,
commands and paths are in the out-of-context run record of the ring.

9 Verification
==============

The unit testbench drives the framer and bridge sides with random stalls and
checks every record delivered for content, order, loss and duplication. The
SDRAM clock leaves through the output DDR register as on the board. Every
scenario runs in three configurations. The first two keep the unit's default
capture phase of 4 ns and ``READ_LATENCY`` of 4 with the SDRAM wired straight
to the pins. One has a stand-in that checks the command rules the controller
relies on, and one has the project's SDRAM model, which adds the part's timing
checks and its window of valid read data. The third gives the SDRAM model the
board's read round trip (Wainfleet DAQ External Interface Timing, section 2.6)
and runs at the top level's 1.4 ns and ``READ_LATENCY`` of 5. Two more
configurations must be rejected: the board's round trip with the former
4.0 ns phase and a latency of 4, and with the 1.4 ns phase and a latency of
4. Each of them runs ``basic`` and passes only if the testbench finds
corrupt records.

There are fifteen directed scenarios: mixed traffic, register access,
wrap-around of 1 KiB rings, a full region 0, resets of each domain in
mid-traffic, the counterexamples of section 5, an emptying in the writer's
wait cycle (``enable_near_sizing``), and the pointers of rings whose size is
not a multiple of three words (``pointer_wrap``). At the end of every scenario
DROPPED of region 1 must equal the drops seen at the staging buffer, and
counters are read at least 16 cycles after their last event.

``pointer_wrap`` sets region 0 to 1 KiB and then to 2 KiB (256 and 512 words)
and sends bursts of 30 to 60 records, three laps in all, so records straddle
the ring end. WRITE_POINTER is read every microsecond while a burst drains,
and its offset must stay inside the ring and its lap bit must change exactly
when the offset falls. Once a burst has been delivered, LEVEL must read 0,
WRITE_POINTER must equal READ_POINTER, and both must stand at the words
written since the enable, counted modulo twice the ring size from the value
read after it.

Faults planted in copies of the RTL were each caught, as listed in the
following table.

=================================================  =================================
Planted fault                                      Caught by
=================================================  =================================
orphan done passed on                              ``orphan``
done toggle reset by the host, crossing not gated  ``host_reset_after_done``
writer not held back by a cancelled packet         ``enable_during_packet``
emptying not cancelling a write burst              ``enable_during_burst``
free space ignored by the writer                   ``hold_done_full``, ``full``
writer sizing without its wait cycle               the fourteen others
reader forming a packet without R_DONE             the fourteen others
emptying in W_WAIT not cancelling the sizing       ``enable_near_sizing``
read latency of 5 at the 4 ns phase                ``basic``, stand-in and model
no deselect during the start-up wait               ``basic``, stand-in and model
DROPPED not counted                                ``wrap``
counter visit adding no events                     ``registers``, ``basic``
head region registered from the current pointer    ``basic``
record flushed before its third word still stored  ``cluster_reset``
packet end never wrapping at the read commit       ``wrap``
fill pointer never wrapping at the write commit    ``wrap``
write pointer wrapping only at the exact ring end  ``pointer_wrap``
=================================================  =================================

The other scenarios were not checked against a planted fault, and no planted
fault has tested the enable term of the reader's choice. Running the unit
with the SDRAM model found two faults of the controller, both fixed: a read
latency of 5 where the 4 ns phase without board delays needs 4, and the
SDRAM ignores commands until it has seen a deselect, which the controller did
not drive after its reset because the pad clock stops during the reset.

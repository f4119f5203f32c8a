.. ============================================================================
.. sweep.rst : sweep counters of each engine block
.. ============================================================================

==============================
Wainfleet DAQ Sweep Registers
==============================

1 Register Block
================

Every engine s has its sweep counters in the cluster domain at local address
s x 0x80 + offset, that is 0x5000 + s x 0x80 + offset on the host bus. The
sweep decodes offsets 0x20 to 0x2F of its block and returns zero for any other
address. Read data is registered and valid in the cycle after stb. Every
counter is 32 bits wide, saturates at its maximum and is cleared by a write of
any value in the cycle of stb. A cluster-domain reset clears them all.

The counters are held in one small RAM. The events of a sweep are counted
inside the sweep and added to the counters when the compaction of that sweep
starts. Each update reads its counter in one cycle and writes it in the next,
and the updates follow each other in consecutive cycles, so the eleven
counters are done twelve cycles after the compaction starts unless register
accesses delay them. SLICE_CYCLES is written in the last cycle of the close.

The counters are listed in the following table. Access RO/WC marks a counter
that can only be read and is cleared by a write.

======  ================  ======  =====  ======  =======  ==============================================
Offset  Name              Bits    Reset  Access  Domain   Description
======  ================  ======  =====  ======  =======  ==============================================
0x20    CLUSTERS          31:0    0      RO/WC   cluster  clusters closed, edge clusters included
0x21    EDGE_CLUSTERS     31:0    0      RO/WC   cluster  clusters sent to the merger
0x22    TRUNCATED         31:0    0      RO/WC   cluster  clusters closed with the truncated flag
0x23    CARRY_OVERFLOWS   31:0    0      RO/WC   cluster  closes at which the carry overflowed
0x24    CARRIED_MAX       31:0    0      RO/WC   cluster  most border hits found at one close, also at
                                                          a close whose carry overflowed
0x25    LABELS_MAX        31:0    0      RO/WC   cluster  most labels used by one sweep
0x26    SLICE_CYCLES      31:0    0      RO/WC   cluster  cycles of the last sweep, from its first beat
                                                          to the end of its close, without the base
                                                          cycle
0x27    HITS_SWEPT        31:0    0      RO/WC   cluster  new hits plus carried border hits swept
0x28    CAPACITY_FULL     31:0    0      RO/WC   cluster  overflows caused only by the retained edge
                                                          hits or the partial-sum table; zero in every
                                                          model comparison
0x29    RANGE_ERRORS      31:0    0      RO/WC   cluster  hit times outside the slice base range,
                                                          clamped; zero in every model comparison
0x2A    CLOSES            31:0    0      RO/WC   cluster  slices and virtual closes processed
0x2B    reserved          31:0    0      RO      cluster  reads zero
...
0x2F    reserved          31:0    0      RO      cluster  reads zero
======  ================  ======  =====  ======  =======  ==============================================

2 Meeting Requests
==================

The cases in which a register access meets the logic that updates the same
counter are listed in the following table with their outcome.

================================  ==============================================================
Case                              Outcome
================================  ==============================================================
Counter cleared in the cycle in   The clear is written, and the update reads the counter one
which its update would read it    cycle later and adds the sweep's count to zero.
Counter cleared in the cycle in   The clear is written first, and the update writes the sweep's
which its update would write it   count alone one cycle later.
Any access in the cycle in which  The access is served and the update reads one cycle later.
an update would read a counter
Any clear in the cycle in which   The clear is written and the update writes one cycle later.
an update would write a counter
Counter read in the cycle in      Returns the value before the update, which is written in the
which its update writes it        same cycle.
Counter read during a sweep       Returns the value after the last update, so the counts of the
                                  sweep in progress are not included.
Two register requests             Not possible, the bus carries one request per cycle.
Access while the domain is in     Refused by the host bridge, the sweep sees nothing.
reset
Access in the first cycle after   Served normally, every counter reads zero.
reset
================================  ==============================================================

The sweep reads the WINDOW register of the merger (W) at the first beat of
each slice and keeps it for that sweep, so a write of WINDOW during a sweep
takes effect with the next slice. The lookup tables behind offsets 0x08 and
0x09 belong to wf_hit_calib. A table write during a sweep can change the
charge and walk of hits that are read after it, so the tables are loaded
before hits flow.

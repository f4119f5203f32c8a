.. ============================================================================
.. receiver.rst : link receiver registers
.. ============================================================================

==========================================
Wainfleet DAQ Link Receiver Register Map
==========================================

1 Registers
===========

Each receiver owns 0x100 addresses in the word domain of its side. Sensor s
has its block at 0x3000 + (s mod 4) x 0x100 for sensors 0 to 3 (word_left)
and at 0x4000 + (s mod 4) x 0x100 for sensors 4 to 7 (word_right). Offsets
that are not listed read zero, and writes to them and to read-only registers
are ignored. Every register returns to its reset value with the word-domain
reset of its side.

The registers are listed in the following table by offset. Access RC marks a
32-bit counter that saturates at 2^32 - 1 and is cleared by a write of any
value, and WS a bit that acts once when written as 1 and reads zero.

======  ================  ======  =====  ==========  ==================================================
Offset  Name              Access  Reset  Domain      Fields
======  ================  ======  =====  ==========  ==================================================
0x00    CONTROL           RW      0      word        0 MASK (RW), 1 RETRAIN (WS)
0x01    STATUS            RO      0      word        0 TRAINED, 1 LANE0_LOCKED, 2 LANE1_LOCKED,
                                                     3 LEADING_LANE, 7:4 SKEW, 14:8 TAP0, 22:16 TAP1
0x02    EYE               RO      0      word        7:0 lane 0 eye width, 15:8 lane 1 eye width
0x03    FIFO_LEVEL        RO      0      word        9:0 entries in the hit FIFO
0x08    HITS              RC      0      word        31:0 hits written into the hit FIFO
0x09    DROPPED           RC      0      word        31:0 hits dropped at the hit FIFO
0x0A    OTHER_KINDS       RC      0      word        31:0 words of kinds 1 to 3
0x0B    CODE_ERRORS       RC      0      word        31:0 symbols with a code error
0x0C    DISPARITY_ERRORS  RC      0      word        31:0 symbols with a disparity error
0x0D    RETRAINS          RC      0      word        31:0 restarts of training
0x0E    LINK_DOWN         RC      0      word        31:0 falls of TRAINED
0x0F    BROKEN_WORDS      RC      0      word        31:0 words dropped part-way
0x10    FLUSHED_HITS      RC      0      word        31:0 hits flushed from the FIFO by a word reset
======  ================  ======  =====  ==========  ==================================================

Each register is described below.

* MASK holds the receiver idle. Completed words are discarded without being
  counted, the FIFO receives nothing, and the lanes stay trained. The masked
  output follows the bit.
* RETRAIN restarts the tap scan of both lanes, as the retrain port does.
  TRAINED falls in the cycle after the write.
* TRAINED is set when both lanes are locked and deskewed. LANE0_LOCKED and
  LANE1_LOCKED show each lane locked on its chosen tap.
* SKEW is the number of symbols read from the later lane while the first
  lane's marker was held, and LEADING_LANE is the lane whose marker came first.
  SKEW can read one less than the lane offset, depending on the bit phases.
* TAP0 and TAP1 are the current delay taps, which move during a scan. EYE
  holds the width of the widest clean run of the current or last scan, in
  taps of about 25 ps.
* FIFO_LEVEL is the fill of the hit FIFO as seen by the write side, which
  learns of reads two to three cycles late.
* HITS counts hits written into the FIFO, and DROPPED hits refused by a full
  FIFO or one whose read side is in reset.
* OTHER_KINDS counts completed words of kinds 1 to 3, which are dropped.
* CODE_ERRORS and DISPARITY_ERRORS count symbols of either lane while
  TRAINED is set. A control symbol other than K28.5 is a code error.
* RETRAINS counts restarts of training by the retrain port, RETRAIN, a lane
  that loses its lock, or a deskew slip. Both lanes losing their lock in
  neighbouring cycles can add two.
* LINK_DOWN counts falls of TRAINED, for any cause.
* BROKEN_WORDS counts words dropped after one or two pairs, because of a code
  or disparity error or an idle inside the word. Words lost while framing
  waits for the next idle are not counted. A word whose first pair has an
  error is not counted.
* FLUSHED_HITS counts hits that a reset of the word domain alone removed
  from the hit FIFO. The reset clears the register with the others, and the
  read side then discards the stored hits one every two cluster cycles, each
  adding one, so the count of a full FIFO is complete within 12 us of the end
  of the reset. A hit already in the FIFO output register is delivered and not
  counted. A cluster reset empties the FIFO without counting.

2 Requests That Meet
====================

The register crossing of the word domain issues a strobe at most every third
cycle, and the four receivers of a side share it. The outcome wherever two
requests can meet on one register or resource is given in the following
table.

===============================================  ==============================================================
Case                                             Outcome
===============================================  ==============================================================
write to MASK in the cycle a word completes      that word is handled with the old MASK, later words with the
                                                 new one
RETRAIN written during a scan                    the scan restarts from tap 0
RETRAIN written and retrain pulse together       one restart, RETRAINS adds one
write to a counter while events occur            events from the strobe cycle on are counted after the clear,
                                                 earlier ones are cleared
read of a counter while events occur             a count between the counts 16 cycles and 1 cycle before the
                                                 strobe. Events still in flight are added later, never lost.
read of a counter two or more cycles after its   zero, or the events since the clear
clear
read of a counter in the cycle after its clear   cannot occur, because strobes are at least three cycles apart
read of a counter in the first nine cycles       zero, while the counter RAM is written with zeros
after rst_word
any strobe, to this receiver or another on the   the counter sweep holds for one cycle, no event is lost, and the
side, while counters are updated                 strobe's own read or clear takes effect
counter at 2^32 - 1 with further events          stays at 2^32 - 1 until cleared
read of STATUS or EYE during a scan              the live values of that cycle
hit offered while the FIFO is full or its read   dropped, counted in DROPPED and pulsed on events[2]
side is in reset
hit offered after a word reset, before the       dropped, counted in DROPPED and pulsed on events[2]
flushed hits have all been discarded
read of FLUSHED_HITS during the discard after a  the hits discarded so far
word reset
cluster reset during the discard after a word    the discard ends, and the hits the cluster reset removes are
reset                                            not counted
access while the word domain is in reset         refused by the register crossing. The registers hold their
                                                 reset values from the first cycle after the reset.
===============================================  ==============================================================

# rx-ooc.md : link receiver fabric out of context

## Result

`tests/rx/ooc.sh` synthesizes the receiver fabric (`wf_rx_core`, everything
after the IDDRX2F outputs) inside the registered wrapper
`tests/rx/wf_rx_ooc.sv` with Yosys 0.69 (`synth_ecp5 -nowidelut`), and the
fabric once more without the wrapper to count its own flip-flops. It places
and routes the wrapped design with nextpnr-0.11.1:

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --threads 2 --seed 1 --json rx.json --pre-pack tests/rx/ooc_clocks.py --report report1.json
```

The script fails when a clock misses its target (clk_word 133.3 MHz,
clk_cluster 120 MHz) or when the receiver takes more than 800 COMB cells,
700 flip-flops or 3 EBR. At commit f787081 every clock passes on seeds 1 to 3,
the flip-flop and block RAM limits are met, and the COMB limit is missed, so
the script fails on all three seeds:

```
seed 1
Info: Max frequency for clock 'clk_cluster': 135.67 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock    'clk_word': 142.53 MHz (PASS at 133.32 MHz)
receiver: 1090 COMB cells (limit 800), 666 flip-flops (limit 700), 3 EBR (limit 3)
receiver over its cell, flip-flop or block RAM limit
seed 2
Info: Max frequency for clock 'clk_cluster': 136.39 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock    'clk_word': 145.62 MHz (PASS at 133.32 MHz)
seed 3
Info: Max frequency for clock 'clk_cluster': 139.08 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock    'clk_word': 135.19 MHz (PASS at 133.32 MHz)
```

The resources of one receiver before and after the second reduction are
given below. The start is commit e0b52e2, whose receiver is that of 2069a2e;
its seed 1 was run again, and seeds 2 and 3 are the figures of 2069a2e.

| Resource | e0b52e2 | f787081 | Limit per receiver |
|---|---|---|---|
| TRELLIS_COMB (nextpnr) | 1,098 | 1,090 | 800 |
| Flip-flops of the fabric alone (Yosys) | 1,178 | 666 | 700 |
| TRELLIS_FF with the wrapper (nextpnr) | 1,425 | 913 | |
| LUT4 of the fabric alone (Yosys) | 709 | 736 | |
| CCU2C of the fabric alone (Yosys) | 123 | 106 | |
| TRELLIS_RAMW (LUT RAM) | 14 | 14 | |
| DP16KD (EBR) | 3 | 3 | 3 |
| clk_word, seeds 1 / 2 / 3 (MHz) | 143.9 / 143.2 / 140.2 | 142.5 / 145.6 / 135.2 | 133.3 |
| clk_cluster, seeds 1 / 2 / 3 (MHz) | 172.9 / 190.5 / 178.0 | 135.7 / 136.4 / 139.1 | 120.0 |
| FLUSHED_HITS | not built | built | |

## Where the cells and flip-flops went

The fabric was synthesized with `-noflatten` and `read_slang
--keep-hierarchy` to count each module. Cells are LUT4 plus two per CCU2C
plus six per 16 x 4 LUT RAM, which is how nextpnr packs them; nextpnr adds
four feed cells to every carry chain on top (17 chains at e0b52e2, 13 at
f787081), and the hierarchical counts differ from the flat ones by a few
cells and flip-flops. The hit FIFO of e0b52e2 is the library FIFO with its
synchronizers.

| Part | Cells e0b52e2 | Cells f787081 | Flip-flops e0b52e2 | Flip-flops f787081 |
|---|---|---|---|---|
| Two lanes (gearbox, tap scan, lock watch) | 296 | 300 | 226 | 226 |
| 8b/10b decoding | 76 | 76 | 0 | 0 |
| Deskew, LUT RAM included | 135 | 135 | 64 | 64 |
| Counter bank, LUT RAM included (8, then 9 counters) | 173 | 187 | 87 | 96 |
| Time extension | 56 | 58 | 192 | 21 |
| Hit FIFO | 98 | 93 | 205 | 93 |
| Core (lane select, words, registers, arrival rebuild) | 196 | 190 | 399 | 161 |
| Sum | 1,030 | 1,039 | 1,173 | 661 |

## Cause and fix

The flip-flops were in three places. The word path copied the 48-bit stamp
three times (the delayed board time, the stamp beside the finished word and
the first extension stage) and the word twice, 368 flip-flops in all. The
library FIFO registers its output once more (94), and the core registered the
rebuilt hit again (126). The word is now assembled in place: bytes 5 to 2 stay
in the head register, the last pair is kept beside it, and the difference
and its correction are registered in the cycle of the last pair, so the hit
is written in the next cycle, two word cycles earlier than before. Only A[16:0] is
kept, and bits 47:16 come from board time in the write cycle, moved back by
one when bit 16 has changed, which `tb_rx_extend` checks in 193 cases.

The flushed hits could not be counted with the library FIFO. Its flush
resets both pointers at once, so the cluster side never learns how many
entries were written in the last cycles before a word reset. The receiver
therefore has its own FIFO, `wf_rx_fifo`, whose Gray pointers have no reset.
After a word reset the read side discards the stored entries, one every two
cluster cycles, and the write side counts each read step it sees until the
read side acknowledges the end of the discard, into a ninth counter,
FLUSHED_HITS. The block RAM output register is its only read stage, and the
hit port is driven from it through the arrival adder.

The first version of that FIFO missed the cluster clock (117.99 MHz at 120 on
seed 1, not committed). The path ran from the block RAM output (4.10 ns
clock-to-out) through the two LUTs of the ahead test on d into the 48-bit
adder:

```
Info:   clk-to-q  4.10  4.10 Source u_core.u_fifo.memory.0.0.DOA13
Info:      logic  0.18  5.13 Source hit_d_CCU2C_S1_A1_LUT4_Z_D_LUT4_Z_1.F
Info:      logic  0.18  6.01 Source hit_d_CCU2C_S1_A1_LUT4_Z.F
Info:      logic  0.35  7.22 Source hit_d_CCU2C_S1_15$CCU2_COMB1.FCO
ERROR: Max frequency for clock 'clk_cluster': 117.99 MHz (FAIL at 120.00 MHz)
```

The write side already makes that test, so its result is now stored beside
the entry in a spare bit of the third EBR, which gave 137 MHz.

The ninth counter cost 26 LUTs in the counter bank, 12 of which came back
when the accumulator of the visited counter is picked with the one-hot visit
ring instead of the binary sweep. The read side of the FIFO keeps its pointer
in Gray code only, the registers at offsets 0 to 3 are picked by the low
address bits, and the run length of each lane steps in LUTs instead of a
4-cell carry chain with its four feed cells. The tap step was also moved into
LUTs (2257bc3, 1,079 cells), but the lane control then missed the word clock
on seed 2:

```
ERROR: Max frequency for clock    'clk_word': 133.05 MHz (FAIL at 133.32 MHz)
```

The path ran from the lane's symbol count through the comma-timeout compare
and the state decode into the count's clear, ten LUTs deep, so the tap step
went back onto its carry chain (9f20b6d).

The steps are given below, with the COMB cells after packing, the
flip-flops of the fabric alone and the word clock of seed 1.

| Commit | Change | COMB | Flip-flops | clk_word seed 1 |
|---|---|---|---|---|
| e0b52e2 | start | 1,098 | 1,178 | 143.9 MHz |
| not committed | own FIFO with the flush count, hit port from the block RAM, word in place, one-stage extension | 1,122 | 669 | 145.7 MHz, clk_cluster failed |
| not committed | ahead flag beside the entry | 1,123 | 670 | 150.0 MHz |
| af2c63b | Gray read pointer, one-hot accumulator pick, read-back by address bits | 1,101 | 666 | 147.9 MHz |
| 2257bc3 | run length and tap step in LUTs | 1,079 | 666 | 140.5 MHz, seed 2 failed |
| 9f20b6d | tap step back on its carry chain | 1,094 | 666 | 142.2 MHz |
| f787081 | writes resume only while the read side acknowledges | 1,090 | 666 | 142.5 MHz |

The flip-flops of the two steps that were not committed are from the
hierarchical synthesis.

## Behaviour

At f787081 the receiver tests of `run_rx_tests.py` pass, the link testbench
on seeds 1 to 10, 12 and 13 and on seed 11 at a skew of 8 symbols, and the
top-level frames errors_drift (74 records) and reset_words (421 records) match
the model:

```
PASS errors_drift: 74 passed, 0 failed, 1401.6 us in 166 s
PASS reset_words: 421 passed, 0 failed, 3193.6 us in 219 s
```

The largest arrival latency is still 4 + s ticks (12 ticks on seed 11 at
skew 8), because the stamp is taken at the same cycle; the hit now reaches
the FIFO two word cycles earlier and the engine one cluster cycle earlier.

The design review test long_stall builds the receiver from its own list of
files, which did not name `wf_rx_fifo.sv`, so it failed to build at f787081.
The FIFO module now sits in the file of the core (0c49a7f), long_stall passes
with 3,657 checks, and the receiver's figures are unchanged (seed 1 gives the
same 1,090 cells, 142.5 and 135.7 MHz). At 0c49a7f errors_drift and
reset_words match the model again, and `make rx-test lib-test` passes (the
library test with 51 checks; the library FIFO is no longer used by the
receiver). In the link testbench a word reset after 10 us with the cluster side held
flushed 126 to 129 hits on these seeds, and FLUSHED_HITS read the same count
each time. With a 2-bit accumulator
for the flushed hits the same check read 3 and failed. The counter test
passes with the derived lag bound of 16 cycles for nine counters and fails
with 14.

## Not met and not checked

The COMB limit of 800 is missed by 290 cells. The lanes, the counter bank,
the deskew and the decoder together take about 710 cells, and none of the
steps above changes their function, so the limit needs either a smaller
function or the entry format of the open items of the unit document. The
discard after a word reset relies on the cluster clock being slower than
twice the word clock, which nothing checks. Placement can change with the
nextpnr thread count, and the figures are from two threads. Nothing was run
on hardware or at gate level.

## First reduction (3ea6450 to 2069a2e)

### Result at 2069a2e

`tests/rx/ooc.sh` synthesizes the receiver fabric (`wf_rx_core`, everything
after the IDDRX2F outputs) inside the registered wrapper
`tests/rx/wf_rx_ooc.sv` with Yosys 0.69 (`synth_ecp5 -nowidelut`) and places
and routes it with nextpnr-0.11.1:

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --threads 2 --seed 1 --json rx.json --pre-pack tests/rx/ooc_clocks.py --report report1.json
```

The DELAYF and IDDRX2F cells need pins of the left or right banks, so they
are left out, and the wrapper registers every port of the fabric in its own
clock domain. `ooc_clocks.py` sets clk_word to 133.3 MHz and clk_cluster to
120 MHz, a third above 100 MHz and 90 MHz. The script fails when a clock
misses its target, or when the receiver takes more than 1,100 COMB cells or
3 EBR. At commit 2069a2e all three seeds pass:

```
seed 1
Info: Max frequency for clock 'clk_cluster': 172.86 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock    'clk_word': 143.88 MHz (PASS at 133.32 MHz)
receiver: 1098 COMB cells (limit 1100), 3 EBR (limit 3)
seed 2
Info: Max frequency for clock 'clk_cluster': 190.51 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock    'clk_word': 143.20 MHz (PASS at 133.32 MHz)
seed 3
Info: Max frequency for clock 'clk_cluster': 177.97 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock    'clk_word': 140.19 MHz (PASS at 133.32 MHz)
```

The resources of one receiver, before and after the reduction, are given
below. The flip-flop counts include about 285 flip-flops of the wrapper.

| Resource | 3ea6450 | 2069a2e | Plan per receiver |
|---|---|---|---|
| TRELLIS_COMB (nextpnr) | 1,831 | 1,098 | 800 LUTs |
| LUT4 (Yosys) | 1,149 | 698 | |
| CCU2C (Yosys) | 198 | 123 | |
| TRELLIS_RAMW (LUT RAM) | 22 | 14 | |
| TRELLIS_FF | 1,365 | 1,425 | |
| DP16KD (EBR) | 3 | 3 | 2 |
| clk_word, seeds 1 / 2 / 3 (MHz) | 142.3 / 142.7 / not run | 143.9 / 143.2 / 140.2 | 133.3 |
| clk_cluster, seeds 1 / 2 / 3 (MHz) | 142.3 / 141.8 / not run | 172.9 / 190.5 / 178.0 | 120.0 |

### Where the cells went

The design was synthesized with `-noflatten` (and `read_slang
--keep-hierarchy`) to count each module, at 79b6e5a, before the deskew fix
below added five cells. The following table gives LUT4 plus two per CCU2C
plus six per 16 x 4 LUT RAM, which is how nextpnr counts them. The sum is
below the nextpnr figure because nextpnr adds a feed cell at the start of
every carry chain and at every used carry out (38 of them at 79b6e5a).

| Part | 3ea6450 | 79b6e5a |
|---|---|---|
| Two lanes (gearbox, tap scan, lock watch) | 601 | 302 |
| 8b/10b decoding | 270 (two decoders) | 76 (one) |
| Counter bank, LUT RAM included | 376 | 173 |
| Deskew, LUT RAM included | 164 | 127 |
| Core (lane select, words, registers, arrival rebuild) | 181 | 196 |
| Time extension | 63 | 56 |
| Hit FIFO from the library | 93 | 98 |
| Sum | 1,748 | 1,028 |

### Cause and fix

Four things made the receiver large: two full decoders, a counter bank with
two read ports and 32-bit gating on both sides of its adder, control state
that paid a LUT per bit for every synchronous clear because it also had an
asynchronous reset, and many short carry chains, each of which costs nextpnr
an extra feed cell or two. The EBR route for the decoders (about 270 cells
for one EBR per receiver) was not taken, because the design is short of
block RAM.

The decoder is shared. A locked lane emits at most two symbols in five
cycles, so one decoder serves both lanes, and a symbol that meets one of the
other lane waits a cycle. The decoder itself now accepts only the data
symbols and K28.5 and finds EDCBA and HGF as abcde and fgh with small flip
tables, which took it from 135 to 76 LUTs. The counter bank shares one LUT
RAM read port with the register strobes, writes zeros through a synchronous
reset of its stage, saturates by choosing the stage increment, and has 2-bit
accumulators where events come at least five cycles apart. Counters,
pointers and run lengths take the word reset as one of their synchronous
clears, so the clear lands on the flip-flop's LSR input. Short counters that
are only compared for equality step through a de Bruijn sequence or an LFSR
instead of a carry chain, and magnitude compares became equality tests.

The arrival stamp of a word is now taken when its last pair leaves the
deskew buffers, one cycle earlier than before. This takes back the register
stage that the shared decoder adds, and when both lanes offer a symbol the
lagging lane goes first, so the arrival latency is unchanged (next section).

The steps are given below, with the COMB cells after packing and the word
clock of seed 1.

| Commit | Change | COMB | clk_word seed 1 |
|---|---|---|---|
| 3ea6450 | first receiver | 1,831 | 142.3 MHz |
| 849e152 | counter RAM with one read port | 1,674 | 133.9 MHz |
| 357b792 | shared decoder, lane control with one counter | 1,467 | 146.7 MHz |
| 36654c7 | synchronous clears, de Bruijn pointers, LFSR block count | 1,321 | 139.9 MHz |
| d47eb12 | decoder with flip tables, one symbol extraction | 1,211 | 138.9 MHz |
| 7a4ad49 | read-back selects, one tap adder | 1,149 | not run |
| c76ec44 | 2-bit accumulators, run start loaded on the move | 1,102 | 137.4 MHz |
| before b190010 | one-hot counter visits | 1,095 | 128.0 MHz, failed |
| b190010 | lane outputs from their own terms | 1,093 | 145.5 MHz |
| 2069a2e | deskew confirms a match on the next markers | 1,098 | 143.9 MHz |

The timing failure came from the lane control. Every lane output was driven
from one wide `leave` signal, and on seed 1 the path from the lane's counter
through `leave` to MOVE took 7.81 ns, 5.3 ns of it routing. MOVE and LOADN now
have their own terms of two or three inputs, which removed the path and gave
145.5, 144.4 and 143.9 MHz on seeds 1 to 3.

### Latency and behaviour

The link testbench now fails any hit whose arrival stamp is more than 4 + s
ticks after the generator sent it, s being the skew in symbols, which is the
specification's 75 ns + 25 ns x s. It was run on seeds 2 to 10 and 12 to 14
and on seed 11 at skews 1 to 8, once with the design of 3ea6450 and once with
the shared decoder of 357b792. The largest latency of every run was the same
in both, and equal to 4 + s ticks. The smallest latency differed on one run
(seed 10, 3 against 4 ticks).

The design of 3ea6450 failed seed 11 at skew 7 (an unexpected hit and two
extra link-downs). The sweep of the same seeds at a33f19b, after the link
testbench had changed its error-limit injections, failed seed 11 at skew 8
in the same way: five wrong hits, three extra link falls and a retraining of
4.2 ms. A monitor on the deskew showed the cause. After the error injections
the marker of the lagging lane was held while its copy on the leading lane
had passed, and it matched a later marker of the leading lane within eight
symbols. Words were then paired wrongly until an idle on one lane only
raised a slip. A marker of the other kind that reached the other head could
also take a hold away from the leading lane.

The fix (2069a2e) keeps a hold on its lane until it ends, and treats a match
only as the start of a confirmation: both lanes are read together, an idle
on one lane goes back to the search, and the link is trained when the next
markers meet. No pair is passed on before that. Seed 11 at skew 8 then shows
false matches that are dropped at the confirmation, and it passes. Training
takes one marker interval longer (2.30 ms against 2.28 ms from reset, seed
1). The deskew grew by five cells. The most likely cause of the 3ea6450
failure at skew 7 is the same, but that design was not run again.

At 2069a2e the same sweep passes all 20 runs. The largest latency of every
run is 4 + s ticks, the same as with 3ea6450, and only the smallest latency
of seed 10 differs (4 against 3 ticks). Training from reset took 2,299 us in
19 runs and 2,260 us in one. The receiver tests of `run_rx_tests.py` pass on
seeds 1 and 2, and the review test `long_stall` passes.

### Not checked

The DELAYF and IDDRX2F timing and the pad-to-IDDRX2F path belong to the
full-design run with the pin plan. Nothing was run on hardware or at gate
level, and the receiver was not run in the top-level testbench. Placement can
change with the nextpnr thread count. Seed 1 gave 145.5 MHz on the word clock
with two threads at b190010 and 153.9 MHz with one thread at 79b6e5a, whose
logic is the same, so the figures above are from two threads, the script's
default.

### First placement (3ea6450)

The first run missed the word clock. Each fix moved the critical path on, as
the following table shows (seed 1 throughout).

| Step | clk_word | Critical path |
|---|---|---|
| counters in one-cycle read, add and write back | 107.8 MHz | bus decode, RAM read, 33-bit add, saturation, RAM write |
| sweep split into read and write-back stages | 114.3 MHz | FIFO full flag into the event accumulators |
| events registered before the accumulators | 124.5 MHz | bus decode of a counter read into the sweep stall |
| second RAM read port, clear registered | 142.3 MHz | deskew state |

The second read port removed the stall path at the cost of eight more LUT
RAM cells. The reduction above returns to one read port, and the strobe now
holds the sweep without any address decode, so the stall path does not
return.

## After the reset crossing change

At bb8915c the receiver fabric was placed again alone, because the reset crossing
change (flush handshakes through synchronizers of each side's own clock)
touched it. The command is the one above (`tests/rx/ooc.sh 1`), seed 1 only. Figures are nextpnr's
routed ones.

```
receiver: 1119 COMB cells (limit 800), 666 flip-flops (limit 700), 3 EBR (limit 3)
Info: Max frequency for clock 'clk_cluster': 139.08 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock    'clk_word': 140.13 MHz (PASS at 133.32 MHz)
```

The clocks keep their aims. The fabric grew by 29 cells over f787081, so the script still exits on the 800-cell limit, a listed miss. Seeds 2 and 3 and hold were not run.

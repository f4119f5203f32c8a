# Ring buffer out of context

The ring buffer (`wf_ring`, with its record FIFO, the library read FIFO and the synchronizers) is synthesized and placed alone on the LFE5U-85F-8 (CABGA756) with the aims of 166 MHz for clk_sdram and clk_sdram_capture, 120 MHz for clk_cluster and 133 MHz for clk_host, set in `tests/ring/ooc_clocks.py`. No wrapper is needed, because out-of-context mode leaves the ports unplaced. `make ring-ooc BUILD=<dir>` runs seeds 1 and 2 side by side, then lists every clk_sdram path over 6 ns with `tests/ring/sdf_paths.py`, which times the SDF that nextpnr writes. Its worst path agrees with nextpnr's report to 0.01 ns. The target fails while any clock misses its aim.

```
yosys -p "read_slang rtl/pkg/wf_pkg.sv rtl/lib/wf_sync_bits.sv rtl/lib/wf_reset_sync.sv \
  rtl/lib/wf_async_fifo.sv rtl/ring/wf_ring_records.sv rtl/ring/wf_sdram_ctrl.sv \
  rtl/ring/wf_ring_stage.sv rtl/ring/wf_ring_core.sv rtl/ring/wf_ring_host.sv \
  rtl/ring/wf_ring.sv --top wf_ring; \
  synth_ecp5 -nowidelut -top wf_ring -json wf_ring.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --json wf_ring.json --pre-pack tests/ring/ooc_clocks.py --seed 1 --threads 1 \
  --sdf ring_1.sdf --write routed_1.json
python3 tests/ring/sdf_paths.py ring_1.sdf routed_1.json --limit 6.0
```

## Area and clock margin, second round

At commit e0b52e2 the framer and the ring together were 8,145 logic cells and
4,612 flip-flops against the plan's 5,000 and 2,500, and clk_sdram reached
152.84 MHz on seed 1 with the registered library FIFO that had landed since
the first round. The ring's share was 4,296 logic cells and 2,581 flip-flops.

The largest groups in the ring were the twelve 32-bit counters, each with its
own saturating adder and a place in a 27-way read multiplexer, and the record
on its way to the staging buffer, which sat in the library FIFO's two output
stages, in a slot register and in a 64-bit holding register (452 flip-flops
for one record). The counters now live in LUT RAM. Events wait in a three-bit
count per counter (nine bits for the records written), and one adder visits a
counter every 12 cycles, with the value and the waiting count taken in the
cycle before the visit. A counter therefore shows an event up to 15 cycles
late, and a clear keeps the events that still wait. The record FIFO is now the
ring's own `wf_ring_records`, with the pointer and reset scheme of the library
FIFO but no output register: the staging buffer reads the head record in
place and pops it with its third word, and only the head's region bit is
registered. A record whose FIFO is flushed by a cluster reset before its
third word is abandoned, because the head then reads another entry.

The critical paths of the first placement of this change ran from the counter
visit into the LUT RAM (9.5 ns, a sum of the waiting events added in the read
path) and through the reader's next-state logic (7.1 ns). The read no longer
adds waiting events, the reader is one-hot with a registered last-word flag,
and the writer's sizing test takes the enable that the sizing cycle will see
one cycle ahead, which cut the enable-to-burst-start path (6.3 ns). The
writer keeps one fill address and the reader one last block, both for the
region in use. The net change of the free and ready counters is now formed in
the cycle that decides the commit, instead of being chosen from six changes
precomputed a cycle before, and the writer's fill sum is taken from the table,
which removed 88 flip-flops at no cost in logic. The pointers that a commit
writes are formed from the sums in the commit cycle itself (74 flip-flops
fewer), and the reader's ready flags take the enable of the next cycle, so
its choice needs one gate less. Keeping the head's successors
in the staging buffer only for the writer's region saved 27 flip-flops but put
a 6.0 ns path from the region into them (166.61 MHz on seed 1), so they are
kept per region again, and only the position after a release is formed for
the writer's region.

| Figure | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 |
|---|---|---|---|---|
| commit | e0b52e2 | e0b52e2 | a24b3f2 | a24b3f2 |
| clk_sdram (MHz) | 152.84 | 156.45 | 175.59 | 169.41 |
| clk_host (MHz) | 178.64 | 188.71 | 183.45 | 171.47 |
| clk_cluster (MHz) | 305.53 | 311.24 | 319.80 | 319.08 |
| LUT4 | 2,540 | | 2,080 | |
| CCU2C carry cells | 634 | | 450 | |
| Logic cells (TRELLIS_COMB) | 4,296 | | 3,516 | |
| Flip-flops | 2,581 | | 1,780 | |
| EBR (DP16KD) | 3 | | 3 | |
| Distributed RAM (TRELLIS_RAMW) | 25 | | 41 | |

```
Info: Max frequency for clock   'clk_sdram': 169.41 MHz (PASS at 166.00 MHz)
2746 endpoints on clk_sdram, 25 over 5.50 ns, in 8 register pairs
  5.90 ns     2  clk_sdram  burst_region  ->  u_stage.head_release
  5.63 ns     1  clk_sdram  wf_ring_core.sv:796  ->  u_core.bank.0.0$DPRAM_COMB3
```

Intermediate runs reached 172.95 and 168.98 MHz at 54bcced (3,497 logic
cells, 1,916 flip-flops) and 171.35 and 172.68 MHz at f38a8e5 (3,524 and
1,854). At 37074e2, before the ready flags took the next enable, seed 1 missed
by 0.4 MHz (165.59 MHz) on a path from the table through the reader's choice,
while seed 2 reached 179.31 MHz. The worst paths of the final runs are 5.69
and 5.90 ns against the 6.02 ns of 166 MHz, so the margin is thin. With the
framer at 347412f (3,607 logic cells, 1,539 flip-flops), the two units
together are 7,123 logic cells, 3,319 flip-flops and 3 EBR. The logic cells and flip-flops still miss the 5,000 and
2,500 of the goal, mainly because of the ring's 25-bit region arithmetic and
its register read multiplexer (about 340 LUT4, measured by synthesizing the
core without it) and the framer's nine-way record multiplexer, time pipeline
and register reads. `make ring-test` passed its 28 runs. Faults planted in
copies of the new logic were each caught: DROPPED not counted (`wrap`), the
visit adding nothing (`registers`, `basic`), the head's region registered from
the current pointer (`basic`), no abandonment of a flushed record
(`cluster_reset`, after its resets were raised from 3 to 10), and a packet end
or a fill pointer that never wraps at its commit (`wrap`).

## First round

### Cause and fix

At the start (commit 0db2d8b, ring files as at 33aa820) the SDF listing of seed 1 showed 416 clk_sdram endpoints over 6 ns in 29 register pairs, not only the writer's three-way minimum that the report names. The paths had five to eight logic levels between registers, and their nets took 0.5 to 1.9 ns each. They fell into these groups: the burst minimum and the sizing test into the writer's burst registers, the commit of either side into the 25-bit counters and the pointers, the staging buffer's room test into the record take and its 64-bit fan-out, the head arithmetic at a burst start, the write pull from the controller's state decode, the read burst sizing and ring-end compare, the counters' increments from their events, and the library FIFO's full and level logic.

Each group was cut at its cause. The writer's operands, burst limit and choice are registered in stages, and a wait cycle (W_WAIT) lets the limit catch up with the writer's own commit. Both commits are decided a cycle ahead, so each counter takes one registered change. The staging room and the head's successors are registered. The controller registers its write pull, its states are one-hot, and the requesters raise flags instead of changing state on the grant. The reader commits a cycle after the done (R_DONE), sizes each read burst over two cycles and registers the words into the read FIFO. Busy and the counter events are registered. All of these pipeline changes are in the Murphi pipeline model (runs/model.md), and the unit tests gained `enable_near_sizing` for the one new hazard, an emptying in the writer's wait cycle.

What remains over 6 ns is mostly inside `rtl/lib/wf_async_fifo.sv`. The read FIFO's write side converts the synchronized Gray pointer, subtracts, compares with the depth and gates the EBR write in one cycle (6.6 to 7.7 ns), and the record FIFO's read side does the same for its fetch (6.0 to 6.4 ns). The ring already registers the ready it uses, so this cannot be cut from `rtl/ring/`. Three reader paths from the registered FIFO ready through the reader's choice (6.1 to 6.7 ns) also remain.

### Result

The final runs were made at commit b5cfb30. Seeds 1 and 2 ran side by side.

| Figure | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 |
|---|---|---|---|---|
| clk_sdram (MHz) | 127.15 | 123.69 | 137.12 | 149.05 |
| clk_host (MHz) | 146.31 | 155.88 | 138.85 | 150.15 |
| clk_cluster (MHz) | 146.13 | 163.64 | 148.83 | 150.17 |
| clk_sdram endpoints over 6 ns | 416 | | 44 | 25 |
| LUT4 | 2,745 | | 2,533 | |
| CCU2C carry cells | 587 | | 630 | |
| Logic cells (TRELLIS_COMB) | 4,363 | | 4,277 | |
| Flip-flops | 2,129 | | 2,549 | |
| EBR (DP16KD) | 3 | | 3 | |
| Distributed RAM (TRELLIS_RAMW) | 25 | | 25 | |
| Multipliers | 0 | | 0 | |

```
ERROR: Max frequency for clock   'clk_sdram': 137.12 MHz (FAIL at 166.00 MHz)
Info: Max delay posedge clk_sdram_capture -> posedge clk_sdram  : 0.96 ns
Info:   clk-to-q  0.40  0.40 Source u_read_fifo.u_wr_peer.stage_..._TRELLIS_FF_Q_1.Q
Info:      setup  0.00  7.29 Source u_core.fifo_ready_TRELLIS_FF_DI.DI
Info: 2.33 ns logic, 4.97 ns routing
  7.29 ns     1  clk_sdram  wf_sync_bits.sv:17  ->  wf_ring_core.sv:401
  7.18 ns     4  clk_sdram  wf_sync_bits.sv:17  ->  u_read_fifo.memory.0.0
  6.71 ns     2  clk_sdram  wf_ring_core.sv:401  ->  wf_ring_core.sv:450
```

clk_sdram misses the 166 MHz aim on both seeds. The flip-flop count grew by 420 for the registered operands, candidates and events, while the logic cells fell slightly.

### Library change

With a copy of `wf_async_fifo.sv` changed in the build folder only, the same RTL was placed again on both seeds. The change registers each side's conversion of the other side's Gray pointer and registers the write ready with one entry of margin, so a write is allowed only while the level before it is at most the depth less two. Every full or empty decision then comes a cycle later and stays safe, and the read FIFO still holds a whole packet of 511 words.

| Run | clk_sdram seed 1 | clk_sdram seed 2 | clk_host | clk_cluster |
|---|---|---|---|---|
| b5cfb30, library as committed | 137.12 | 149.05 | 138.85, 150.15 | 148.83, 150.17 |
| b5cfb30, changed library | 152.84 | 156.45 | 178.64, 188.71 | 305.53, 311.24 |
| 5903510, changed library | 157.43 | 170.47 | 194.97, 185.91 | 326.16, 324.36 |
| ec2cda8, changed library | 173.43 | 167.11 | 188.11, 187.30 | 328.19, 329.06 |

With the changed library no library path remains over 6 ns, and the worst ring paths are 5.8 to 6.5 ns. They vary by about 10% between placements of nearly the same RTL, so the aim is met on some runs and missed by up to 8% on others.

## Not checked

Hold timing was not checked, and seeds 3 and 4 were not run. The crossing
paths were not constrained beyond the report of their delays. The register
bus input is unregistered and untimed out of context, so its paths to the
emptying logic and to the counter clears are not in these figures. The Murphi
models were not changed: the counters, the record FIFO and the staging
buffer's read of it lie outside both models, and the writer's and reader's
cycles are as the pipeline model has them.

## After the reset crossing change

At bb8915c the ring buffer was placed again alone, because the reset crossing
change (flush handshakes through synchronizers of each side's own clock)
touched it. The command is the one above, seeds 1 and 2. Figures are nextpnr's
routed ones.

```
seed 1: TRELLIS_COMB 3626, TRELLIS_FF 1805
Info: Max frequency for clock 'clk_cluster': 176.40 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock    'clk_host': 175.56 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock   'clk_sdram': 180.18 MHz (PASS at 166.00 MHz)
seed 2:
Info: Max frequency for clock 'clk_cluster': 217.58 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock    'clk_host': 155.40 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock   'clk_sdram': 176.87 MHz (PASS at 166.00 MHz)
2704 endpoints on clk_sdram, 0 over 6.00 ns, in 0 register pairs
```

Every clock keeps its aim on both seeds. Hold was not checked.

# Wainfleet DAQ

FPGA image for an eight-sensor hybrid-pixel readout board on an LFE5U-85F-8
(CABGA756): eight 400 Mb/s LVDS link receivers, an event-mode hit clusterer
per sensor, a sensor-edge merger, a ring buffer in 64 MB of SDR SDRAM and a
32-bit USB FIFO host bridge. Everything is SystemVerilog, built with Yosys,
nextpnr-ecp5 and ecppack.

## Build and test

| Command | What it does |
|---|---|
| `bash .ci/run` | installs the packages it uses, then runs `make ci` |
| `make ci` | the CI set side by side: lint, every unit test, the model cases, the design review tests, the top-level testbench, the planted-fault check, the reset crossing check, and a synthesis and packing run |
| `make unit` | the unit tests alone |
| `make sim` | the top-level testbench on the CI frames |
| `make model` | the Murphi models of the ring-buffer protocol (outside CI, 11 to 16 minutes) |
| `make release` | the full-size runs from committed files: four place-and-route seeds, their summaries and the placement picture, the release frames, the 1 ms run at 6 Mhit/s, line coverage, the netlist smoke test, the four-state run, the interface budgets, the Murphi models, and the packet rate and engine rate runs |
| `make release-full` | the 1 ms run at 6 Mhit/s on all eight sensors |
| `make reset-check` | checks that no reset of one clock domain reaches a register of another without a synchronizer of its clock, after a self-test on its own good and bad cases |
| `make io-timing-check` | places the pin-facing units and recomputes every interface budget |
| `make partial-pnr` | places the top level with engines 4 to 7 repeating the ports of engines 0 to 3, for timing in place while the whole design does not fit (`PARTIAL_KEEP` sets how many engines are built) |
| `make pins` | regenerate the LPF and the pin plan from the pin table and check them |

`build/` holds every output and may be a link to a cache folder. Stages
rerun when the content of their inputs or the tool versions change, not
their dates. Test runners print `N passed, N failed`. Targets listed in
`tests/known_misses.txt` still run, and their failure is reported as a
known miss with its reason; each one is also in the known-issues list below.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | functional specification: formats, clustering and merger rules, records, ring, packets, resets, crossings, sizes |
| doc/interface.rst | ports with balls and standards, every register block, status codes, requests that meet |
| doc/pinout.rst | pin and bank plan, generated from constraints/pins.csv |
| doc/clocks.rst | clock and reset plan |
| doc/io_timing.rst | timing budget of every external interface, its assumed figures marked |
| doc/design_review.rst | review findings R1 to R12 and S1 to S5, and the tests that cover them |
| doc/verification.rst | reference model and streams, design review tests, top-level testbench, interface models, release checks, reset crossing check |
| doc/units/ | one description per unit |
| runs/ | records of the runs that decided something |

## Status

Figures are from the runs named beside them (runs/ and the unit documents).
A CI dry run of `bash .ci/run` on a clean clone at commit af2b960 gave 24
passed, 0 failed, and the packing run failed as its known miss, in 7
minutes 49 seconds (an earlier one at 82a8d2b took about 8 minutes; its
longest check was the whole-design synthesis, 7.9 minutes). The commits
after af2b960 change only the README.
The known misses are listed at the end.

### Met

| Item | Evidence |
|---|---|
| Specification, interface, pin plan, clock and reset plan, review table | doc/, all rendering without warnings (`make doc-check`) |
| Pin and bank plan checked against the Trellis database: ball in CABGA756, bank, one VCCIO per bank, LVDS on true pairs, clock pins, one edge clock per side, every port placed | `make pins-check`, 143 pins, 12 bad tables rejected |
| All four PLLs on their sites, one edge clock and divider per side, on the real pins | runs/pins-clocks.md, runs/early-partial-pnr.md |
| Timing budget of every external interface, assumed figures marked; 26 of 27 budgets met after the SDRAM capture phase (1.4 ns, read latency 5) and data enable were corrected | `make io-timing-check` at e482be6, runs/sdram-io.md |
| Murphi models of the ring-buffer protocol, each run under five minutes, twelve planted faults found | `make model`, 17 passed at e0b52e2, runs/model.md |
| Bit-exact reference model and stream generator with 38 cases, agreeing with an independent Python model | `make model-cases` |
| A directed test for R1 to R12 and S1 to S5, each seen to fail with the plan's flaw put back | `make review-test`, doc/design_review.rst |
| Every unit at full width for all eight sensors, with unit tests | `make unit` |
| Top-level testbench on the pins against the reference model, CI frames: mixed_stall (923 records), errors_drift (74), dropped (195), refloss (254), resets (15, outside the reset windows), reset_words (422), ref_41mhz (68) and ref_43mhz (349), all equal to the model | `make sim sim-mixed-stall`, CI dry runs at bb8915c, 82a8d2b and af2b960 |
| Every PLL's VCO (400 to 800 MHz) and phase detector (3.125 to 400 MHz) inside range at both ends of its input; the timing VCO at 600 MHz, so references of 33.75 to 46.25 MHz lock, and the monitor's tolerance field stores at most 4, so no kept reference takes the VCO out of range; the board starts and runs on a 41 and a 43 MHz reference | doc/clocks.rst section 2, `make clocks-test`, frames ref_41mhz and ref_43mhz, runs/timing-vco.md |
| Host packet rate 178 to 194 MB/s against 144 MB/s, with the bridge taking a word in every host cycle: 191 to 194 MB/s with a backlog in one or both regions, 178 to 182 MB/s while 144 MB/s is written (23 of 24 runs; the 24th lost hits upstream, known issue 18) | `make release-packet-rate` at 8f4ad97, runs/packet-rate.md |
| WRITE_POINTER wraps like READ_POINTER in 1 and 2 KiB regions whose records straddle the ring end | `make ring-test` (pointer_wrap), 47 passed at bb8915c |
| No reset of one domain reaches a register of another without a synchronizer of its clock: 0 of 8,166 registers flagged, self-test on seven good and bad cases | `make reset-check` at f022055 and bb8915c, runs/reset-check.md |
| Release timing check judges each seed's nextpnr exit status, hold errors in its log, its options, every clock's presence and fmax, and packs only a committed seed that met; 22 hand-written bad and good runs give the required verdicts | `make release-timing-test` at bb8915c |
| Release frames noise_phases, burst, hot, slice, late and xray equal to the model | `make release-sim` at 88a080b, runs/release-sim.md |
| 1.1 ms of traffic at 6 Mhit/s on all eight sensors (48 Mhit/s, 51,850 hits): every hit arrives and 10,288 records equal the model | `make release-full` at a241015, runs/full-6mhit.md |
| Line coverage of rtl/ by the top-level frames: 95.6% of 4,697 lines against 90% | `make release-coverage` at c7771d0, runs/release-checks.md |
| Four-state run of the whole design in Icarus: no unknown control output after reset | `make release-fourstate` at c7771d0 |
| Units alone, a third above their clocks: receiver 140.1 MHz word clock (bb8915c, seed 1), slicer 133.3/128.9 MHz (f69f73f), framer 121.0/120.8/123.5 MHz (347412f), ring clk_sdram 180.2/176.9 MHz (bb8915c), host 172.0 MHz (9ef8ddf), control 153.0 MHz ts and 192.3 MHz cluster (bb8915c), record builder 148.9 MHz (df2cc39); the merger and the sweep fall short (known issues 2 and 6) | runs/*-ooc.md, doc/units/*.rst |
| Planted faults: three drawn by tools/faults.py into tests/faults/faults.csv, one in the constraints, each caught | `make faults` |
| Whole design synthesized with synth_ecp5 and packed in CI | runs/full-design-pnr.md |

### Open

| Item | State |
|---|---|
| Fit | The design does not fit: 101,797 logic cells (122%) against 83,640 in the packing run of the CI dry run at bb8915c. Flip-flops (64,671, 77%), EBR (192 of 208) and multipliers (72 of 156) fit (runs/full-design-pnr.md). |
| Timing of the whole design, hold, four seeds, bitstream | Not possible until it fits; the release target is written but was not run, and its timing check cannot pass on three clocks that nextpnr does not report (known issue 16). With three and four engines placed, the placer estimates the cluster clock at 61.6 and 50.9 MHz against 90, and neither routing converged (runs/partial-pnr.md, 9d6a2ce). |
| Full-length runs at 48 Mhit/s, netlist smoke test | No run longer than the 1.1 ms stream exists. The smoke test is built, but at 9d6a2ce its tap check failed before the frame could run (known issue 11). |
| Later change (per-column rate monitor and hot-column mask) | Not started. |

## Known issues

1. **The design does not fit.** In the CI packing run at commit f6ea266 the
   whole design takes 101,490 logic cells (121%) of 83,640, with 64,628
   flip-flops (77%), 192 of 208 EBR and 72 multipliers (runs/full-design-pnr.md
   records 9d6a2ce, 100,877 cells). Eight sweeps (6,309 cells each) and eight
   slicers (2,189 each) take about 68,000 against the plan's 29,600. CI's
   `pack` is a known miss for this reason, and no whole-design placement,
   routing or timing exists.
2. **Sweep out of its budget and clock margin.** 6,309 logic cells, 3,547
   flip-flops and 10 EBR against 1,700 LUTs and 3 EBR; 107.1 MHz alone
   against the 120 MHz aim; 6.8 to 7.2 cycles per swept hit on mixed streams
   against the 5.8 that the link peak allows, so an engine sustains about
   11 Mhit/s rather than the 13.3 Mhit/s link peak (runs/sweep-ooc.md,
   f83d3e4). That holds at the default slice shift of 11. At slice shift 12
   and above a window just over 1,024 hits leaves a short remainder that
   closes while the full bank is sorted and swept, and the slicer waits for a
   bank, so one sensor loses hits from about 9.6 Mhit/s. Eight sensors at
   6 Mhit/s lost none at slice shifts 12 to 14 (runs/engine-rate.md,
   8f4ad97). Its equivalence table takes two cycles per union step, because
   the parents are registered out of block RAM before the compare, so the
   table does not read, merge and write back in one 90 MHz cycle as the
   requirements ask. Two area rounds cut the logic by 12%, and halving it
   needs a different labeller.
3. **Slicer.** The bucket sorter needs a seventh EBR per engine against the
   plan's six. Hot pixels sort at 5.7 to 10.8 cycles per hit, and columns of
   9 to about 20 hits are slower than before (runs/slicer-ooc.md, f69f73f).
4. **Merger.** 5,204 logic cells and 1,625 flip-flops against 1,800 LUTs
   (runs/merger-ooc.md, bac5d54). The release frame `seam` fails: the merger
   releases about 270 held clusters unmerged, because the frame's edge
   clusters come at 19 times the merger's sizing, all 64 slots fill, and the
   engines waiting on the merger stop advancing their completion times
   (runs/release-sim.md). The item ring is freed in arrival order, so one
   long-held cluster can fill it. The merger waits on one engine while that
   engine walks a span item, and trying the 64 group marks costs 64 cycles
   per joining arrival.
5. **Other units over their plan figures:** receiver 1,119 logic cells
   against 800 (bb8915c), framer and ring 7,123 against 2,000 together
   (347412f, a24b3f2; the ring alone is 3,626 at bb8915c), control 1,843
   against 1,000 with 4,337 flip-flops (bb8915c). The record builder traded 1,148 flip-flops for 227 cells per
   engine (df2cc39).
6. **Clock margins alone:** the merger reaches 113.3 to 120.4 MHz against
   its 120 MHz aim, the framer 120.8 MHz on seed 2 (under 1% above its aim)
   and the receiver 135.2 MHz on seed 3 (1.4% above its aim) at f787081; at
   bb8915c only seed 1 was run (140.1 MHz).
7. **Not built:** dropping hits that straddle a sensor sync, because the
   receivers have no sync input (spec 8.1), resetting the late check when a
   sensor is unmasked, because the slicer has no mask input (spec 4.2), and
   window-error status records, whose event the top level ties to zero. The
   receivers' discard count after a word reset assumes the cluster clock is
   below twice the word clock, which nothing checks, and misses hits if a
   second reset lands during the discard.
8. **Register access in the first cycle after a reset** is tested at unit
   level (host, ring, crossing library); through the bridge the earliest
   access lands 8 to 11 domain cycles after the release, because the crossing
   refuses it until then.
9. **Assumed figures, not measured:** PLL lock time, the bridge chip keeping
   TXE_N high with room for three words, every bridge and SDRAM timing figure,
   board delays and PLL jitter (doc/io_timing.rst). The bridge input hold at
   the device misses by 0.9 ns on those figures, so `io-timing-check` is a
   known miss. The document's routed figures come from the placement at
   e482be6. The receiver change merged after it moved the routing of the
   pin-facing units (for example the SDRAM command group's longest path from
   1.767 to 1.771 ns, runs/sdram-io.md), so at the landed commit the check
   stops at the first figure that disagrees, and the figures have not been
   entered again.
10. **Framer time restoration** is exact only for holds shorter than 6.7 s,
    because records carry 32 time bits.
11. **Netlist smoke test.** Built, but at 9d6a2ce its tap check failed
    (`board_time` bits 1 to 8 have no driver under that name in the
    netlist), so the frame never ran on the netlist. Crossing delays are
    checked per unit only, since the whole design has not been routed.
12. **ABC assertion.** In two whole-design syntheses ABC stopped on an
    internal assertion (return code 134); Yosys kept the mapping from before
    that step.
13. **Reference selector.** DCSC does not route in nextpnr-ecp5 0.11.1, so the
    selector is a fabric multiplexer switched only while both timing PLLs are
    held in reset.
14. **Timing in place.** With three or four engines placed on the real pins
    the placer estimates clk_cluster at 61.6 and 50.9 MHz, clk_word_left at
    70.0 and 68.1 MHz, clk_sdram at 93.1 and 88.8 MHz and the host clock at
    77.5 and 83.2 MHz, all below target, and routing did not converge in
    about 37 minutes at 61% and 72% use (runs/partial-pnr.md). No floorplan
    has been tried.
15. **Not run or not started:** full-length runs at 48 Mhit/s beyond the
    1.1 ms stream, the release place-and-route over four seeds (the design
    does not fit), and the later per-column rate monitor and hot-column mask.
16. **Release timing check cannot pass as it stands.** The check requires
    every clock of its list in nextpnr's report. In the partial placements
    nextpnr gave no figure for the edge clocks eclk_left and eclk_right,
    which clock only the IDDRX2F and divider cells, nor for
    clk_sdram_capture, which clocks only input registers, so release-timing
    will fail on those three clocks even once the design fits. The interface
    budgets (doc/io_timing.rst) give the only figures for their paths. The check
    is left as strict as the requirements ask.
17. **`make sim` runs four frames at a time** on any machine (JOBS=4 in the
    Makefile); with nine frames a CI run on fewer than four cores is slower.
18. **Hits lost in a mixed stream at 6 Mhit/s.** In one of the eight mixed
    streams of the packet rate runs (packets_load_1), sensor 1, sending 6.8
    Mhit/s with a hot pixel on column 255, dropped 96 hits at a full hit FIFO
    with the bridge stalled for the first 350 us and 105 without the stall
    (8f4ad97, runs/packet-rate.md). The cause has not been traced; the hot
    pixel on an inner edge points at the merger and slicer limits of known
    issues 3 and 4. `release-packet-rate` is a known miss for this reason.

# control-ooc.md : wf_control out of context

## Result

`tests/ctrl/ooc.sh` at commit 896e529, and again at b83744f after the sync pad
synchronizer was given a reset value of one with the same figures, synthesizes
wf_control with Yosys 0.69
(`synth_ecp5 -nowidelut`) and places and routes it with nextpnr-0.11.1:

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --threads 2 --json control.json --pre-pack clocks.py --report report.json
```

`clocks.py` constrains clk_ts to 53 MHz and clk_cluster to 120 MHz, a third
above their 40 and 90 MHz. The unit meets both.

```
Info: Max frequency for clock 'clk_cluster': 163.21 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock      'clk_ts': 110.77 MHz (PASS at 53.00 MHz)
Info: Max delay posedge clk_cluster -> posedge clk_ts     : 1.12 ns
Info: Max delay posedge clk_ts      -> posedge clk_cluster: 1.67 ns
```

| Resource | Used | Budget |
|---|---|---|
| LUT4 (Yosys) | 1,278 | |
| CCU2C (Yosys) | 242 | |
| TRELLIS_COMB (nextpnr) | 1,982 | 1,000 LUTs |
| TRELLIS_FF | 4,418 | |
| TRELLIS_RAMW (distributed RAM) | 23 | |
| DP16KD (EBR) | 0 | 1 |
| MULT18X18D | 0 | 0 |

The ts critical path runs from the board-time comparison of the sync
sequencer through the frame load to a command register (9.0 ns, 6.8 ns of it
routing). The cross-domain delays are the held-data paths of the interval
crossing and the status FIFO, and both lie well inside the 11.1 ns period of
clk_cluster that the specification's crossing rule allows.

## ODDRX1F out of context

The first placement failed in packing, because an out-of-context run has no
I/O cells:

```
ERROR: ODDRX1F 'g_pad[7].u_ref' Q output must be connected only to a top level output
ERROR: Packing design failed.
```

The script now retypes each ODDRX1F to `wf_ooc_oddr` (`tests/ctrl/ooc_oddr.sv`),
a plain register on clk_ts, with `chtype -map` before synthesis. The path
into the output primitive is therefore timed as a fabric register, and the
primitive itself is checked only in the full-design run.

## LUT count against the budget

A first draft of the unit, before commit 29faa0c, synthesized to 1,827 LUT4.
Per-module synthesis showed 452 LUT4 in the interval logic, where every end
register had its own three-way multiplexer, and about 250 in five 32-bit
counters. Each step now either opens or closes intervals, so one shared end
value feeds all sensors, and the counters are 16 bits wide.

| Version | LUT4 | CCU2C | FF |
|---|---|---|---|
| first draft | 1,827 | 258 | 4,442 |
| commit 29faa0c | 1,273 | 218 | 4,362 |
| commit 896e529 | 1,278 | 242 | 4,418 |

The unit still exceeds its 1,000-LUT estimate. The rest lies in the
register read multiplexer, the status record multiplexer, the 48-bit sync
arithmetic and comparisons and the CRC of two frames. Most of the flip-flops
are the two copies of the intervals, 1,536 bits in each domain, which the
crossing needs.

## Second reduction (e0b52e2 to 7f570bd)

The unit alone had grown to 2,125 TRELLIS_COMB and 4,486 flip-flops by commit
e0b52e2, against a target of 1,300 TRELLIS_COMB and 1,500 flip-flops. Synthesis
with the hierarchy kept (`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`)
showed where the LUTs were:

| Part | LUT4 | CCU2C | FF |
|---|---|---|---|
| wf_control, register read and counters | 619 | 90 | 232 |
| wf_sensor_command | 360 | 102 | 377 |
| wf_control_status and its FIFO | 321 | 12 | 243 |
| wf_loss_intervals | 197 | 42 | 3,604 |

The register read took most of the top block: with a stand-in of three values
in its place, the top block fell from 619 to 134 LUT4. Three changes followed,
each checked with `make control-test`:

| Commit | Change | Effect in synthesis |
|---|---|---|
| e962b12 | check computed serially as the frame goes out; sync edges found on the low 17 bits of board time; boundary rounded in one addition | sensor command 360 to 230 LUT4, 102 to 51 CCU2C, 377 to 255 FF |
| 105d7bd | register read and status record as ORs of gated values; counters held full by their carry out | top block 619 to 492 LUT4, status 291 to 275 |
| 7f570bd | loss dated from the lock-loss age, no stored lock-loss time | intervals 197 to 153 LUT4, 48 FF fewer |

Placed, the figures are:

| Figure | e0b52e2 | 105d7bd | 7f570bd |
|---|---|---|---|
| TRELLIS_COMB | 2,125 | 1,849 | 1,867 |
| TRELLIS_FF | 4,486 | 4,376 | 4,328 |
| TRELLIS_RAMW | 23 | 24 | 24 |
| clk_ts | 130.80 MHz | 164.91 MHz | 138.56 MHz |
| clk_cluster | 225.84 MHz | 213.17 MHz | 215.33 MHz |

```
Info: Max frequency for clock 'clk_cluster': 215.33 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock      'clk_ts': 138.56 MHz (PASS at 53.00 MHz)
Info: Max delay posedge clk_cluster -> posedge clk_ts     : 1.33 ns
Info: Max delay posedge clk_ts      -> posedge clk_cluster: 4.04 ns
```

The interval change saves 40 LUT4 alone, yet the flattened unit came out 18
TRELLIS_COMB larger, which is within the spread of ABC from one netlist to the
next. Three further attempts were measured and dropped: folding the read strobe
or the upper address bits into the select terms (492 to 537 and 543 LUT4), and
a synchronous clear for the three counters that never enter a status record
(492 to 505).

Both targets are missed. The flip-flop target cannot be met with the present
ports: the cluster-side intervals are 1,536 registered outputs, and the ts side
keeps the same 1,536 bits to send the whole state again after a cluster
reset, which the specification requires to arrive in one step. That alone is
3,072 flip-flops. A crossing that sends each step instead of the state, with
the cluster side rebuilt from the steps after its own reset, would remove the
ts-side copy, but it changes the crossing behaviour that Section 6 of the
control unit document sets out, and was not done. The LUT target is missed by 567. What remains is mostly the
register read multiplexer (about 400 LUT4 for 22 registers), the status record
multiplexer (275 LUT4), the status FIFO in distributed RAM, and four 48-bit
additions (board time, epoch, loss start, sync boundary). No way was found to
shrink these further without changing what a register, a record or an interval
holds in some cycle.

## Not checked

The run uses no seed other than the default, no hold analysis was looked at,
and the ODDRX1F primitives are not placed. The full-design placement times
the unit in place.

## After the reset crossing change

At bb8915c the control unit was placed again alone, because the reset crossing
change (flush handshakes through synchronizers of each side's own clock)
touched it. The command is the one above (`tests/ctrl/ooc.sh`), default seed. Figures are nextpnr's
routed ones.

```
Info: 	          TRELLIS_FF:    4337/  83640     5%
Info: 	        TRELLIS_COMB:    1843/  83640     2%
Info: Max frequency for clock 'clk_cluster': 192.34 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock      'clk_ts': 153.02 MHz (PASS at 53.00 MHz)
```

Both clocks keep their aims. Hold and other seeds were not run.

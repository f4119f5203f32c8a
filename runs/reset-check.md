# reset-check.md : runs of the reset crossing check

## Result

`make reset-check` ran on the RTL of commit aa8688d, which the check's own
commits leave unchanged. Its self-test passed and the design run failed, as
it must while resets of one domain reach the logic of running domains. The
elaboration took 11 s and the analysis 8 s.

```
7 passed, 0 failed
reset-check: 81213 cells, 8120 registers, 10 domains, 26 reset synchronizers
VIOLATION u_ring.u_host_view.chain[2:0] (sdram) ALOAD,D: rst_host (host)
VIOLATION u_ring.u_core.granted (sdram) D: rst_host (host) via u_ring.host_view [through a flagged register]
VIOLATION u_ring.u_stage.count[0] (sdram) D: rst_cluster (cluster) via u_ring.record_valid [through a flagged register]
VIOLATION u_framer.out_valid (cluster) D: rst_sdram (sdram) via ring_ready [through a flagged register]
VIOLATION u_control.u_status.merged (ts) D: rst_cluster (cluster) via u_control.u_status.write_ready [through a flagged register]
VIOLATION g_rx[0].u_rx.u_core.u_fifo.u_wr_rst.chain[2:0] (word_left) ALOAD,D: rst_cluster (cluster)
VIOLATION u_control.u_intervals.epoch_valid (cluster) D: rst_ts (ts) via u_control.u_intervals.carry_epoch, u_control.u_intervals.toggle_at_dst, u_control.u_intervals.dst_seen
299 registers flagged, 300 violations, 19 of them direct
reset-check FAIL
```

## Cause

Seventeen registers are where a reset enters another domain. Each is a
reset synchronizer of one clock cleared by the reset of another: the two
reset views of the ring, and the combined resets of both sides of the read
and record FIFOs, of the write sides of the status and hit FIFOs and of both
sides of the loss interval crossing. The
eighteenth is the epoch flag on the cluster side of the loss interval
crossing, which reads carry_epoch, a ts register cleared by that combined
reset. These give the 19 direct violations. The other 281 registers read
the output of one of them, such as the ring core and SDRAM controller behind
host_view, the framer behind the record FIFO's wr_ready and the staging
buffer behind its rd_valid.

The loss interval crossing was not among the places known before the run.

## After the crossings were changed

At f022055 each side of the dual-clock FIFOs clears only from its own reset
and learns of the other side's reset through a level synchronizer and a
flush handshake, the ring's host and sdram reset views are level
synchronizers of the peer reset, the packet-done toggle has no reset, the
hit FIFOs' write sides take only the word reset, and the loss interval
crossing toggles without reset, with a copy-pending flag that tells the ts
side of a cluster reset. `make reset-check` on that RTL (the log below is
from 6d14958, whose RTL is the same):

```
7 passed, 0 failed
reset-check: 81599 cells, 8166 registers, 10 domains, 8 reset synchronizers
0 registers flagged, 0 violations, 0 of them direct
reset-check PASS
```

The eight reset synchronizers are one per listed reset. Of the 26 found at
aa8688d, seventeen were reset synchronizers of one clock cleared by the
reset of another (see Cause); the crossings no longer use reset
synchronizers of their own.

| Place | Reset | aa8688d | f022055 |
|---|---|---|---|
| ring host_view and its users | rst_host | 33 | 0 |
| ring sdram_view and its users | rst_sdram | 9 | 0 |
| read FIFO, both sides | both | 22 | 0 |
| record FIFO, both sides | both | 21 | 0 |
| framer, from the record FIFO | rst_sdram | 37 | 0 |
| staging buffer, from the record FIFO | rst_cluster | 12 | 0 |
| status FIFO write side and status flags | rst_cluster | 16 | 0 |
| hit FIFO write sides and receiver counters | rst_cluster | 56 | 0 |
| loss interval crossing, both sides | both | 93 | 0 |
| all | | 299 | 0 |

## Unchecked

The check does not show whether a flagged path can change a value in a given
state, and it judges no crossing of ordinary data. The control inputs of the
PLLs, edge clock synchronizers and dividers are not checked.

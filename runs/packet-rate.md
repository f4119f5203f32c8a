# packet-rate.md : packet cycle at the ring output, 24 runs at 8f4ad97

## Run

`make release-packet-rate` (tests/top/run_rates.py packets) at 8f4ad97 runs
the top-level testbench in three cases of eight runs each, with seeds 1 to 8
and the oscillator at -45 to +45 ppm, so the cluster and ts clocks take a
different phase against the SDRAM and host clocks in every run. The bridge
chip takes a word in every host cycle once its stall ends.

| Case | Stimulus | Bridge stall |
|---|---|---|
| region 0 | periodic markers every 64 ticks (MARKER_PERIOD 64), 4.25 ms | first 4 ms |
| regions 0 and 1 | as above, and a timing-system sync every 64 ticks, whose epoch and sensor sync status records fill region 1 | first 4 ms |
| region 0, 144 MB/s written | mixed stream at 6 Mhit/s on all eight sensors, 600 us | first 350 us |

Records go on arriving for 250 us after the stall in every case. The
testbench logs every packet header at the ring output (pkt_valid and
pkt_ready), and the script takes the mean start-to-start time of the first
13 full packets (510 words, 2,040 bytes) after the stall. It fails a run
below 144 MB/s, a run whose packets do not come from the regions with a
backlog, and a run in which any testbench check fails.

## Results

The means of each case are given in the following table, beside the figures
the documents carried before.

| Case | Before (earlier runs, not kept) | Mean start to start, 8f4ad97 | MB/s |
|---|---|---|---|
| region 0 | 10.53 us | 10.547 to 10.678 us | 191.0 to 193.4 |
| regions 0 and 1 | 10.5 to 10.7 us | 10.522 to 10.645 us | 191.6 to 193.9 |
| region 0, 144 MB/s written | not run | 11.211 to 11.467 us (7 runs) | 177.9 to 182.0 |

Lines from the report:

```
| region 0 | packets_markers_4 | 0 | 10.547 | 10.52 to 10.57 | 193.4 |
| region 0 | packets_markers_6 | 20 | 10.678 | 10.52 to 12.24 | 191.0 |
| regions 0 and 1 | packets_both_3 | -15 | 10.645 | 10.48 to 11.77 | 191.6 |
| region 0, 144 MB/s written | packets_load_8 | 45 | 11.467 | 10.49 to 14.32 | 177.9 |
| region 0, 144 MB/s written | packets_load_1 | -45 | FAIL: testbench failed ((90769, 192)), see packets_load_1.log | | |
markers: mean start to start 10.547 to 10.678 us, 191.0 to 193.4 MB/s
both: mean start to start 10.522 to 10.645 us, 191.6 to 193.9 MB/s
load: mean start to start 11.211 to 11.467 us, 177.9 to 182.0 MB/s
23 passed, 1 failed
```

The shortest cycle, 10.48 to 10.52 us, is the fill and drain of the packet
buffer (5.11 us each) and the done and forming cycles. Single cycles of up to
12.2 us without writes and 14.4 us under load are a refresh or a write burst
in the reader's way. Two regions taking turns are not slower than one.

## Failed and not checked

packets_load_1 failed on the testbench's own checks, not on the packet rate:
sensor 1, whose stream sends 6.8 Mhit/s with a hot pixel on column 255,
dropped 96 hits at a full hit FIFO. Run again without the stall it dropped
105, so the stall is not the cause. The cause has not been traced, and the
miss is README known issue 18. Both regions under a 144 MB/s write load were
not run, nor was a bridge chip that stalls during the measurement.

## Failure check

Run once more with the bridge also stalled for 5 us of every 10 after the
first stall (the options added through a wrapper of the script that was not
kept), packets_markers_4 gave 20.0 us per packet and failed as it must:

```
'error': '102.0 MB/s is below 144.0 MB/s', 'mean_us': 20.0
```

The engine rate runs fail on drops only in the eight-sensor cases, and none
dropped. The same check of the testbench failed packets_load_1 above.

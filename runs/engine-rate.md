# engine-rate.md : loss of one engine at slice shifts 11 to 14, 134 runs at 8f4ad97

## Run

`make release-engine-rate` (tests/top/run_rates.py engine) at 8f4ad97
generates X-ray streams (photons of 1 to 6 hits) of 18,088 ticks (452 us)
with W 64 and L_MAX 4,096, and runs each through the top-level testbench
after every link has trained. The single-sensor streams use sensor 0 alone.
The testbench counts the hits refused by each full hit FIFO and the highest
fill that the write side saw. A run fails when a check other than a dropped
hit and its lost word fails, or when hits are dropped in an eight-sensor run
at 6 Mhit/s.

## Results

The runs are given in the following table. The sent rate is what the
generator sent after dropping hits that would miss the latency limit.

| Slice shift | Sensors | Requested Mhit/s | Sent Mhit/s per sensor | Runs | Runs with drops | Hits dropped per run | Lowest sent rate with drops | Peak FIFO level |
|---|---|---|---|---|---|---|---|---|
| 11 | 1 | 11.0 | 10.35 to 11.45 | 16 | 0 | 0 | - | 1 |
| 12 | 1 | 9.0 | 8.55 to 9.61 | 16 | 1 | 3 | 9.61 | 511 |
| 12 | 1 | 9.5 | 8.87 to 9.79 | 16 | 0 | 0 | - | 507 |
| 12 | 1 | 10.0 | 9.28 to 10.29 | 16 | 2 | 14 to 15 | 9.83 | 511 |
| 12 | 1 | 10.5 | 9.81 to 10.73 | 16 | 10 | 9 to 103 | 10.07 | 511 |
| 12 | 1 | 11.5 | 10.77 to 11.69 | 16 | 16 | 49 to 446 | 10.77 | 511 |
| 13 | 1 | 9.5 | 8.93 to 9.79 | 16 | 0 | 0 | - | 1 |
| 13 | 1 | 10.5 | 9.78 to 10.67 | 16 | 3 | 6 to 91 | 10.31 | 511 |
| 12 | 8 | 6.0 | 5.75 to 5.81 | 2 | 0 | 0 | - | 1 |
| 13 | 8 | 6.0 | 5.87 to 5.97 | 2 | 0 | 0 | - | 279 |
| 14 | 8 | 6.0 | 5.80 to 5.83 | 2 | 0 | 0 | - | 223 |

Lines from the logs:

```
engine_k11_s1_11p0_1: hits dropped at full FIFOs and peak FIFO level, per sensor: 0/1 0/0 0/0 0/0 0/0 0/0 0/0 0/0
engine_k12_s1_9p5_1: hits dropped at full FIFOs and peak FIFO level, per sensor: 0/478 0/0 0/0 0/0 0/0 0/0 0/0 0/0
engine_k12_s1_11p5_16: hits dropped at full FIFOs and peak FIFO level, per sensor: 231/511 0/0 0/0 0/0 0/0 0/0 0/0 0/0
134 passed, 0 failed
```

## Cause

At the default slice shift of 11 a window holds at most about 590 hits at
these rates, the slicer always finds a free bank, and the hit FIFO never
holds more than one entry. At slice shift 12 a window (102.4 us) holds about
1,000 hits at 10 Mhit/s. When it holds a little more than 1,024, the slicer
fills one bank and closes the short remainder in the other at the window
end, while the full bank is still being sorted and swept. The slicer then
takes no hit until a bank is free (Slicer and Sorter, section 4.4), and the
hit FIFO fills: 478 to 511 entries even in runs that lost nothing. At slice
shift 13 a window at 9.5 Mhit/s (about 1,950 hits) fills one bank and most of
the second, the first bank is free again before the window ends, and the
FIFO stays empty. At 10.5 Mhit/s a window exceeds two banks, a short third
part appears, and hits are lost again. Every drop is counted in DROPPED and in a hits-dropped status record.

One sensor therefore loses hits from about 9.6 Mhit/s at slice shift 12 and
from about 10.3 Mhit/s at slice shift 13, against about 11 Mhit/s at slice
shift 11 (README known issue 2). The 6 Mhit/s on all eight sensors that the
requirements ask for lost nothing at slice shifts 12 to 14.

## Not checked

Slice shifts above 14, single sensors at slice shift 14, and streams other
than X-ray photons were not run. The eight-sensor cases ran two seeds each.

## Failure check

The eight-sensor case run once at 11.5 Mhit/s and slice shift 12 (through a
wrapper of the script that was not kept) sent 10.98 Mhit/s per sensor,
dropped 4,627 hits with every hit FIFO full at some point, and failed:

```
'error': '9255 checks failed with 4627 drops, see engine_k12_s8_11p5_1.log'
```

One failed check was neither a drop nor its lost word. Which one is not
known, because the testbench prints only its first 200 failures.

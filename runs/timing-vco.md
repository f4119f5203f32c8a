# timing-vco.md : timing PLL VCO moved from 800 to 600 MHz

## Cause

The timing PLLs ran with CLKI_DIV 1, CLKFB_DIV 5, CLKOP_DIV 4 and CLKOS_DIV 20,
so their VCO ran at 20 times the reference, exactly 800 MHz at 40 MHz. The
reference monitor accepts references well above 40 MHz, and after the switch
to ref the VCO left its range. The top-level PLL model then refuses to lock,
the sequencer stays in RELOCK, and the word and ts domains stay held:

```
%Error: EHXPLLL.sv:244: ... u_pll_timing_left.detector_edge: VCO 820.000 MHz or PFD 41.000 MHz out of range, no lock
1511.450 us ref 41.000 MHz: STATUS 0x000011c7 SWITCHES 0x00010000
```

The clock block's own testbench did not see this, because its PLL stand-in
has no VCO range, so its 43 MHz case passed.

## Fix

CLKOP_DIV 3 and CLKOS_DIV 15 give the same 200 MHz CLKOP and 40 MHz CLKOS
from a 600 MHz VCO. The CPHASE settings stay at their dividers less one. The
cluster and SDRAM PLLs were already inside their ranges with osc at 100 ppm
and are unchanged, and so is the 1.4 ns capture phase. The range of every
PLL is derived in Wainfleet DAQ Clock and Reset Plan, section 2. The
configuration written by `make clocks-place` carries the new dividers, each
stored less one:

```
word: CLKOP_DIV 0000010
word: CLKOP_CPHASE 0000010
word: CLKOS_DIV 0001110
word: CLKOS_CPHASE 0001110
```

## Results

A harness that was not kept instantiated wf_clocks with the top-level models
of EHXPLLL, ECLKSYNCB and CLKDIVF, wrote GOOD_TIME 2,000 and waited up to
1.5 ms for ref to be selected with every PLL locked and no relock in
progress. It then counted 100 us of ref, ts and word_left edges, which must
stand at 1 to 1 to 2.5. It failed as shown above on the design before the
fix, and at 448871d it gave:

```
65.200 us ref 41.000 MHz: STATUS 0x000010f3 SWITCHES 0x00010000
ref 4100 edges, ts 4100, word_left 10250 in 100 us
65.200 us ref 43.000 MHz: STATUS 0x000011f3 SWITCHES 0x00010000
ref 4300 edges, ts 4300, word_left 10750 in 100 us
```

The outcome at each input is given in the following table.

| Reference | Oscillator | aa8688d | 448871d |
|---|---|---|---|
| 36 and 40 MHz | 40 MHz | settles on ref | settles on ref |
| 41 MHz | 40 MHz | VCO 820 MHz, held in RELOCK | settles on ref |
| 43 MHz | 40 MHz | VCO 860 MHz, held in RELOCK | settles on ref |
| 44 MHz | 40 MHz | VCO 880 MHz, no lock | settles on ref |
| 35 and 45 MHz | 40 MHz | not run | settles on ref |
| 40 MHz | 100 ppm low and high | settles on ref | settles on ref |

Before the fix the oscillator at 100 ppm high passed only because the model
allows 0.1% beyond 800 MHz, and the VCO ran at 800.08 MHz.

At 448871d `make lint` is clean, `make clocks-test` passes, `make
clocks-place` passes its 19 checks, `make control-test` passes (tb_ref_loss
214 checks), and `make sim` passes 7 of 7: the primitive self-test with its
50 checks at the new settings, and errors_drift, dropped, refloss, resets and
reset_words equal to the model with 74, 195, 254, 15 and 422 records.

## Not checked

A reference that drifts after the switch to the edges of the range the
monitor keeps (33.75 and 46.25 MHz) was not simulated. The loop filter
attributes are the fixed values that ecppll writes and were not derived again
for 600 MHz. The PLL jitter at the new VCO is not known, and nothing was run
on a device.

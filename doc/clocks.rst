.. ============================================================================
.. clocks.rst : clock and reset plan
.. ============================================================================

====================================
Wainfleet DAQ Clock and Reset Plan
====================================

1 Clocks
========

The design has two 40 MHz inputs that feed PLLs, the local oscillator (osc)
and the timing-system reference (ref), and one 100 MHz clock from the bridge
chip (host). All four PLLs of the device are used. The two timing PLLs take
ref or osc through the reference selector, and the cluster and SDRAM PLLs take
osc only, so those domains never see a change of reference.

The clocks are listed in the following table.

==================  =========  ====================================  ==========  ==============================
Clock               Frequency  Source                                Network     Use
==================  =========  ====================================  ==========  ==============================
osc                 40 MHz     ball B29, local oscillator            global      monitor, selector, reset root,
                                                                                 osc registers
ref                 40 MHz     ball P5, timing-system pair           global      monitor edge counter, selector
ts                  40 MHz     lower-left PLL, CLKOS                 global      board time, commands, sensor
                                                                                 reference outputs
eclk_left           200 MHz    lower-left PLL, CLKOP, ECLKSYNCB      bank 6      IDDRX2F of sensors 0 to 3
                                                                     edge clock
eclk_right          200 MHz    lower-right PLL, CLKOP, ECLKSYNCB     bank 3      IDDRX2F of sensors 4 to 7
                                                                     edge clock
word_left           100 MHz    CLKDIVF /2 of eclk_left               global      receivers 0 to 3
word_right          100 MHz    CLKDIVF /2 of eclk_right              global      receivers 4 to 7
cluster             90 MHz     upper-left PLL, CLKOP                 global      engines, merger, framer
sdram               125 MHz    upper-right PLL, CLKOP                global      SDRAM controller, SDRAM clock
sdram_capture       125 MHz    upper-right PLL, CLKOS, shifted       global      SDRAM read capture
host                100 MHz    ball A18, bridge chip                 global      bridge, register bus
==================  =========  ====================================  ==========  ==============================

Nine global networks are used. The edge clock multiplexers of banks 6 and 7
accept CLKOP and CLKOS of both left PLLs, and those of banks 2 and 3 accept
both right PLLs (Trellis database, tiles ECLK_L and ECLK_R). The lower PLLs
serve as timing PLLs, which leaves the upper ones free for the osc-only
domains.

2 PLL Settings
==============

Every PLL feeds back from CLKOP. The output is then
f_CLKOP = f_CLKI x CLKFB_DIV / CLKI_DIV, the VCO runs at f_CLKOP x CLKOP_DIV,
and f_CLKOS = f_VCO / CLKOS_DIV. The phase-detector frequency is
f_CLKI / CLKI_DIV. All settings are in one block at the head of
``wf_clocks.sv``.

The settings and their results at a 40 MHz input are given in the following
table.

=====================  ========  =====  ======  ======  ======  =========  ========  ===========  ===========
PLL                    Site      CLKI   CLKFB   CLKOP   CLKOS   PFD        VCO       CLKOP        CLKOS
                                 DIV    DIV     DIV     DIV
=====================  ========  =====  ======  ======  ======  =========  ========  ===========  ===========
timing, left           PLL_LL    1      5       3       15      40 MHz     600 MHz   200 MHz      40 MHz
timing, right          PLL_LR    1      5       3       off     40 MHz     600 MHz   200 MHz      off
cluster                PLL_UL    4      9       8       off     10 MHz     720 MHz   90 MHz       off
SDRAM                  PLL_UR    8      25      5       5       5 MHz      625 MHz   125 MHz      125 MHz
=====================  ========  =====  ======  ======  ======  =========  ========  ===========  ===========

The sites are fixed by BEL attributes (X2/Y94/EHXPLL_LL, X124/Y94/EHXPLL_LR,
X1/Y4/EHXPLL_UL and X125/Y4/EHXPLL_UR), so the placer cannot exchange a timing
PLL with an osc-only PLL. Every CPHASE is its divider less one, which is
zero phase at any VCO frequency, and only the capture clock adds a fine phase.

The VCO must stay within 400 to 800 MHz and the phase-detector frequency
within 3.125 to 400 MHz, the ranges that the open toolchain's PLL calculator
uses, over the whole input range of each PLL. The osc input is taken as
40 MHz within 100 ppm, the figure assumed in Wainfleet DAQ External Interface
Timing, section 5.3. The timing PLLs also take ref once the monitor has
selected it (section 4.1). At the default tolerance of 2 the monitor selects
a reference only if every window of the good time holds 14 to 18 edges,
which needs 35 to 45 MHz. It drops a selected reference only after two bad
windows in a row, so a reference that drifts after the switch is kept from
33.75 to 46.25 MHz, where its windows at worst alternate between good and bad.

The range of every PLL over its inputs is given in the following table.

=========  ==========================  ================  ==================  =========  =========
PLL        Input                       PFD (MHz)         VCO (MHz)           Below 800  Above 400
                                                                             (MHz)      (MHz)
=========  ==========================  ================  ==================  =========  =========
timing     ref, 36 to 44 MHz           36 to 44          540 to 660          140.0      140.0
timing     ref, 33.75 to 46.25 MHz     33.75 to 46.25    506.25 to 693.75    106.3      106.3
timing     osc, 40 MHz within 100 ppm  39.996 to 40.004  599.94 to 600.06    199.9      199.9
cluster    osc, 40 MHz within 100 ppm  9.999 to 10.001   719.93 to 720.07    79.9       319.9
SDRAM      osc, 40 MHz within 100 ppm  4.9995 to 5.0005  624.94 to 625.06    174.9      224.9
=========  ==========================  ================  ==================  =========  =========

Every VCO and phase-detector frequency stays inside its range. The timing
VCO is centred at 600 MHz (15 x f_CLKI), so it keeps the same margin at both
ends of the reference range, and the cluster VCO has the least margin, 80 MHz
below its upper limit. The monitor's tolerance field stores at most 4,
because a tolerance of 5 would keep a reference of up to 53.75 MHz, which
puts the timing VCO above 800 MHz. At 4 a kept reference lies between 28.75
and 51.25 MHz, a VCO of 431.25 to 768.75 MHz.

The capture clock lags CLKOP by seven eighths of a VCO cycle (CLKOS_CPHASE 4,
CLKOS_FPHASE 7), which is 1.4 ns or 63 degrees at 125 MHz. That is the step
nearest the middle of the read window at the capture registers, as derived
in Wainfleet DAQ External Interface Timing (section 2.5) from the io-place
run at commit e482be6, and it gives a read latency of five sdram cycles.
The SDRAM controller trims the phase through the dynamic phase port with
PHASESEL at 00. Each capture_phase_step pulse becomes one PHASESTEP pulse,
with PHASEDIR set one sdram cycle ahead. One step is assumed to be one eighth
of a VCO cycle (200 ps), which is the vendor figure and has not been measured.

3 Reference Selector
====================

The selector is a fabric multiplexer between ref and osc whose output,
``u_clocks.timing_reference``, drives CLKI of both timing PLLs. The DCSC in
its multiplexer mode was tried first and cannot be used with nextpnr-ecp5
0.11.1, which fails to route the DCSC output to any load (Section 8).

A glitchless selector is not used, because it waits for an edge of the
outgoing clock, which is dead when the reference is lost. The fabric
multiplexer can glitch, so its select register changes only while both timing
PLLs are held in reset. Because the multiplexer output is a LUT output,
nextpnr derives no frequency for it, and the LPF constrains it by name to
40 MHz. The top level must therefore keep the instance name ``u_clocks``,
which the pin checker verifies.

4 Reference Monitor
===================

4.1 Windows
-----------

The monitor counts ref edges with an 8-bit Gray counter in the ref domain,
which has no reset. The count is synchronized into osc with two flip-flops,
decoded, and differenced at the end of every window of 16 osc cycles
(0.4 us). At 40 MHz a window sees 16 edges, and one more or one less from
sampling. A window is bad when its count lies outside 16 plus or minus the
tolerance (default 2), so a reference between about 36 and 44 MHz is
accepted. The first window after an osc reset only primes the difference.

4.2 Selection
-------------

The wanted selection follows the rules in the following table, in order of
priority.

======================  =======================================================
Condition               Wanted selection
======================  =======================================================
force_osc set           osc
automatic clear         ref, whatever the monitor sees
ref wanted              osc after two consecutive bad windows
osc wanted              ref once the reference has been good for good_time
                        osc cycles (default 40,000, which is 1 ms)
======================  =======================================================

The good time counts osc cycles from the end of the first good window and
restarts at every bad window. Out of reset the oscillator is selected, so the
first switch to ref comes one good time after power-up.

ref_selected changes when the sequencer takes a new selection (Section 5). On
a loss it falls 50 osc cycles after the first cycle of the last good window.
The window is counted at the synchronizer output, which lags the pin by two to
three osc cycles, and a window with up to two missing edges still counts as
good, so the first missing edge at the pin lies at least 11 osc cycles after
the start of the last good window. The specification starts a reference-lost
interval 48 ticks before the loss is seen in the ts domain, which therefore
covers the loss as long as the ts domain sees it less than 9 ticks after
ref_selected falls. The ts domain is not held until the notice step has ended
(Section 5), and it sees the fall about 4 ticks after it happens.

A reference that stops usually takes the lock of the timing PLLs with it after
two or three missing periods, long before the monitor has seen two bad
windows. The interval then starts 48 ticks before the ts domain saw the lock
fall, which lies within a few ticks of the last reference edge.

5 Relock Sequence
=================

The sequencer runs in the osc domain. At power-up, after every change of
selection and after a loss of timing-PLL lock, it holds the ts, word_left and
word_right domains in reset, relocks the timing PLLs, and then stops the edge
clocks, resets CLKDIVF, releases it and restarts the edge clocks, in that
order. A CLKDIVF reset never changes while its edge clock runs. The
receivers are released and then asked to retrain.

The word domains are held at once, but the ts domain is held only after the
LOCK_LOST and NOTICE steps, so that a reference loss reaches the ts domain
before its reset. The loss crosses through a pulse synchronizer that drops a
pulse arriving while the ts domain is in reset, and a ts domain held from the
lock loss onwards would open no reference-lost interval at all.

The steps and their lengths are given in the following table.

===========  ====================  ==============================================
Step         Length (osc cycles)   Action
===========  ====================  ==============================================
LOCK_LOST    up to 64              lock lost while ref is selected, word domains
                                   held, ts domain running until the monitor
                                   selects osc or 64 cycles have passed
NOTICE       8                     ref_selected shows the new selection, word
                                   domains held, ts domain running
PLL_RESET    16                    both timing PLLs in reset, selector switched,
                                   ts domain held
RELOCK       until locked, then    lock of both timing PLLs seen without a break
             64                    for 64 cycles
ECLK_STOP    4                     STOP of both ECLKSYNCB raised
DIV_RESET    4                     both CLKDIVF in reset
DIV_RELEASE  4                     CLKDIVF released
ECLK_START   4                     STOP lowered
RELEASE      8                     timing domains released, then one retrain
                                   pulse per side
===========  ====================  ==============================================

The NOTICE step lets the ts domain record the change through its own
synchronizer before its reset is held. The loss takes about 4 of its 8
cycles to cross. A loss of lock while ref is selected enters at LOCK_LOST,
which waits for the monitor, whose second bad window ends at most 38 osc
cycles after the last reference edge. It goes on to NOTICE when the selection
changes and to RELOCK when it does not within 64 cycles. A loss of lock while
osc is selected enters at RELOCK, and so does a loss during the edge clock
steps. A change of wanted selection during RELOCK restarts at NOTICE, so a
reference that dies while the PLLs lock onto it is left at once. The relock
time of the PLLs is an assumed figure until measured on a board, and
RELOCK_TIME records it.

The ts domain is already held when the reference dies during RELOCK, so that
loss does not reach it. No interval can close during a relock, so this
matters only when none was open, which is the case after the first switch to
ref at power-up and after a lock loss that the monitor did not confirm within
64 cycles. The loss would reach the ts domain in these cases too if its pulse
synchronizer were reset by rst_device_ts instead of rst_ts.

For up to 72 osc cycles after a lock loss the ts domain runs on the output of
an unlocked PLL. This assumes that the PLL output keeps running without its
input, as the VCO of both PLL models does. Board time counts that output in
any case, in or out of reset. The behaviour has not been checked on a device.

retrain_left and retrain_right are one-cycle pulses in the word domain of each
side, sent eight osc cycles after the release. They cross through reset-free
toggles, so neither a word reset nor a relock can create or lose a pulse.

6 Resets
========

6.1 Root and requests
---------------------

The osc domain is the root. A counter that starts from its configuration value
holds the device reset for 32 osc cycles after configuration and after every
full-device request. The device reset asserts every domain reset at once.

Reset requests arrive from the host domain as one-cycle pulses on
reset_request (bit 0 ts, 1 word_left, 2 word_right, 3 cluster, 4 sdram, 5 host,
6 full device). They cross into osc through toggles that no reset clears,
because a reset that a request causes must not send a second request. A
request for one domain holds that domain's reset for 16 osc cycles.

6.2 Domains
-----------

Every domain reset is asserted asynchronously from a register in the osc domain
and released through a three-stage synchronizer in its own clock. The sources
of each reset are given in the following table.

===============  ==========  ======================================  ==============================================
Reset            Clock       Asserted by                             Effect in the clock block
===============  ==========  ======================================  ==============================================
rst_osc          osc         device reset only                       registers to their defaults, monitor and
                                                                     sequencer restart, osc selected
rst_ts           ts          bit 0, relock sequence once past        none
                             LOCK_LOST and NOTICE
rst_word_left    word_left   bit 1, relock sequence, lower-left      none
                             PLL unlocked
rst_word_right   word_right  bit 2, relock sequence, lower-right     none
                             PLL unlocked
rst_cluster      cluster     bit 3, upper-left PLL unlocked          none
rst_sdram        sdram       bit 4, upper-right PLL unlocked         capture phase-step registers cleared
rst_host         host        bit 5                                   none
rst_device_ts    ts          device reset, held until the            none
                             lower-left PLL first locks
===============  ==========  ======================================  ==============================================

A reset of one domain alone touches no other reset, and no domain reset alone
changes the selection, the PLLs or the edge clocks. No domain takes another
domain's reset as data or as an asynchronous clear. Each crossing sees the
reset of its other side through a synchronizer of its own clock, as the
Functional Specification lists in section 10. Board time is cleared
only by rst_device_ts, so it keeps counting through a ts reset and through
every relock. Because rst_ts is held during every relock, any ts-domain state
that must survive a change of reference, such as the run epoch and the
reference-lost intervals, must be reset by rst_device_ts rather than rst_ts.

7 Registers
===========

The clock block owns offsets 0x000 to 0x0FF of the osc block (addresses 0x1000
to 0x10FF) and returns zero for the rest. Read data is valid in the cycle
after the strobe. The registers are listed in the following table.

======  ===========  ======  ============  =========================================================
Offset  Name         Access  Reset         Fields
======  ===========  ======  ============  =========================================================
0x000   CONTROL      rw      0x0000_0022   0 force_osc, 1 automatic, 7:4 tolerance in edges,
                                           0 to 4 (a larger value is stored as 4)
0x001   GOOD_TIME    rw      40,000        31:0 good time before ref is selected again, osc cycles
0x002   STATUS       r       0             0 ref_selected, 1 ref_good, 2 relock in progress,
                                           7:4 pll_locked (0 lower-left, 1 lower-right,
                                           2 upper-left, 3 upper-right), 15:8 edges in last window
0x003   SWITCHES     rc      0             15:0 switches to osc, 31:16 switches to ref
0x004   BAD_WINDOWS  rc      0             31:0 bad windows
0x005   LOCK_LOSSES  rc      0             8 bits per PLL, PLL n in bits 8n+7:8n; a timing-PLL
                                           reset by the sequencer is not counted
0x006   RELOCK_TIME  r       0             31:0 osc cycles from the timing-PLL reset release, or
                                           from a loss of lock, to the last lock rise of the relock
======  ===========  ======  ============  =========================================================

Access rc means a counter that saturates and is cleared by a write of any
value. A write to a read-only register is ignored. Every register returns to
its reset value only with the device reset.

8 Verification
==============

The clock block has its own testbench (``make clocks-test``), which uses
minimal stand-ins for EHXPLLL, ECLKSYNCB and CLKDIVF. The PLL stand-in locks
after 100 steady input periods and loses lock after two missing ones, so the
relock times it gives say nothing about the device. Like the PLL model of the
top-level testbench, it neither locks nor keeps lock while its VCO or
phase-detector frequency lies outside the ranges of section 2, widened by
0.1 %. The testbench checks the following, each against the figures of this
plan:

* power-up with every reset asserted and then released, and the first switch
  to ref one good time later;
* a 10 ms loss of the reference: detection latency, 25,000 bad windows,
  relock on osc, no change during the loss, and the return one good time
  after the reference comes back;
* in that loss, the lock lost and the word domains held before the monitor
  decides, and the ts domain held 8 to 10 osc cycles after the selection
  changes;
* a 100 ns gap that must not switch, references at 37 and 43 MHz that must be
  kept with both timing PLLs locked and no lock lost, and at 30 and 50 MHz
  that must be dropped;
* a good time that restarts when the reference drops again before it ends;
* force_osc, manual selection, and the timing domains held in reset while
  their PLLs are unlocked, the ts domain from 64 to 68 osc cycles after the
  lock loss in manual selection;
* a lock loss of the cluster PLL, which resets only the cluster domain;
* each domain reset alone, asserted while that domain's clock is stopped,
  released only on an edge of its own clock after at least three edges, and
  touching no other reset;
* the full-device reset, and a register read in the first cycle after rst_osc
  ends;
* CLKDIVF resets only while the edge clock is stopped, one CLKDIVF reset before
  every release, and one retrain pulse per side for every release;
* phase-step pulses to the SDRAM PLL.

``make clocks-place`` synthesizes the clock block with one link input per side
and places it with the committed LPF. Its check confirms the four PLL sites,
the edge clock of each side driven from its own timing PLL CLKOP through
ECLKSYNCB, one CLKDIVF per side, and the derived frequency of every PLL and
CLKDIVF output. The results of both runs are kept in the run records.

At commit 22eb746 the testbench passes and reports the ts domain held 9 osc
cycles after the selection changed in the 10 ms loss, and 66 osc cycles after
the lock loss in manual selection. The clock block before that commit fails
both checks, with the ts domain held 19 osc cycles before the selection
changed and 1 cycle after the lock loss.

The path of a loss from the reference pad to the reference-lost intervals is
tested by ``tb_ref_loss`` in the control unit tests, which uses the PLL model
of the top-level testbench and is described in the Wainfleet DAQ Control Unit
document, section 10.

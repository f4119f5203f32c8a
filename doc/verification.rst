==========================
Wainfleet DAQ Verification
==========================

1 Reference Model and Streams
=============================

The reference model computes the cluster records that the image must write for
a stream of hits, bit for bit. It is untimed SystemVerilog
(``model/wf_ref_model.sv``), built with ``verilator --binary`` and run as
``wf_ref_model +hits=FILE +out=FILE``. Its input is a hit file that holds the
register settings, the tables, the reference-lost intervals and every hit with
its arrival stamp. The stream generator (``model/wf_stream_gen.sv``) writes a
pin stimulus for the top-level testbench together with the matching hit file.
Expected and actual records are compared as sets by
``tools/compare_records.py``.

1.1 Model
---------

The model runs one engine per sensor over the hits of that sensor in arrival
order, then joins the edge clusters of all engines in one pass and packs the
records. It implements the following rules of the Wainfleet DAQ Functional
Specification:

* coarse extension from the coarse field and the arrival stamp (section 3.2)
* windows of T_s = 2^k ticks by arrival stamp, splits at 1,024 hits with the
  arrival stamp of the last hit as close time, and the virtual close before the
  first slice of a window (section 4.2)
* late marking against the watermark of the previous close, with no hit late
  before the first close (section 4.2)
* labelling of each slice together with the carried clusters, eight-connected
  within W, and the close order of section 4.3, which truncates at 255 hits,
  carries border hits at or above M - W and closes every open cluster as
  truncated when more than 1,024 border hits would be carried
* the values of section 4.4 from the charge and walk tables, in global
  coordinates, with the cluster time the minimum of max(t - w, 0)
* the reference-lost flag from the intervals of the sensor (section 8.3)
* edge clusters with their edge hits, and a span item for an edge with more
  than 16 hits (section 4.5)
* the joins of the merger by adjacency in global coordinates and by spans,
  taken transitively, with summed values, the sensor of the earliest time
  (the lower number on a tie) and the merged and truncated flags (section 5)
* the record of section 6.1 with floored centroids, 0x3FFF for both centroids
  when Q is zero, and saturation of size and charge with the truncated flag

The model writes its records sorted by time, sensor, X, Y and then the whole
record, under a banner, and prints its counts of slices, splits, late hits,
truncations, carry overflows, edge clusters and joins. A malformed line, a
value out of range, a decreasing arrival stamp on one sensor or a missing file
stops it with a non-zero exit status.

The specification leaves a few points open. The model settles them as listed
below, and the hardware must do the same.

=========================  ==============================================================
Point                      Rule of the model
=========================  ==============================================================
End of the stream          After the last hit of a sensor, the carried clusters are
                           closed by the first window end n T_s whose watermark
                           16 n T_s - L_max - D_rx exceeds the latest carried hit time
                           plus W. A testbench must run board time past that window end,
                           plus the sweep of one slice, before it compares.
Intervals at a close       An interval counts for a close with close time A once it has
                           been detected, when its start plus 48 ticks is at or before A,
                           and the last two such intervals of the sensor apply. The image
                           evaluates a close up to one slice time after A, so the two can
                           differ only when a loss is detected in that time and the
                           cluster has hits in the last 48 ticks before A or in an
                           interval that the new one displaces.
Span widening              Two ranges match when one, widened by one position (or by W in
                           time) on both sides, overlaps the other. For two edge hits this
                           is exactly the adjacency rule.
Join that used a span      The joined cluster is flagged truncated when any matching pair
                           of items between two of its parts includes a span item.
Outer column edges         A column edge is inner unless its global X is 0 or 1,023, so
                           column 0 of sensors 0 and 7 and column 255 of sensors 3 and 4
                           are outer.
Joined reference lost      Each engine judges its own cluster against its own sensor's
                           intervals, and the joined cluster takes the OR of the flags.
Field widths               Sums are exact in the model. The engine widths (22-bit charge,
                           32-bit sum X) are only exceeded by joins of more than about
                           4,000 hits of the largest charge.
=========================  ==============================================================

The model does not predict hold-buffer overflow, window errors, masking,
resets or hits dropped at the receivers. A hit file holds only the hits that
reach the engines, so runs compared against the model must keep the hold
overflow and window error counters at zero and must not lose hits.

1.2 File Formats
----------------

Every file is text, with decimal numbers and ``#`` comments. The lines of a
hit file are listed below. Hits of one sensor are in arrival order, and the
hits of different sensors may be interleaved.

==============================================  ================================================
Line                                            Meaning
==============================================  ================================================
``set W fine``                                  W, default 64
``set L_MAX fine``                              L_max, default 4,096
``set D_RX fine``                               D_rx, default 164
``set SLICE_SHIFT k``                           k, 8 to 16, default 11
``table charge s tot q``                        charge table entry, default q = ToT
``table walk s tot w``                          walk table entry, default 0
``lost s start end``                            reference-lost interval in ticks, in start
                                                order per sensor; end 281474976710655 while
                                                open
``hit s col row coarse fine tot arrival``       hit fields as sent, with the arrival stamp in
                                                ticks
==============================================  ================================================

A stimulus file carries the same ``set`` and ``table`` lines and the timed
events below, in tick order. Ticks are board time.

==============================================  ================================================
Line                                            Meaning
==============================================  ================================================
``send s tick col row coarse fine tot``         sensor s starts the word on its link
``sync tick``                                   timing-system sync pulse
``refloss start end``                           timing reference absent
``linkdown s start end``                        link of sensor s dead
``mask s tick 0|1``                             mask register of sensor s
``end tick``                                    end of stimulus, at least one slice time after
                                                the last close of the model
==============================================  ================================================

A record file holds one cluster record per line as ``c <w0> <w1> <w2>``, each
word in 8-digit hex. ``tools/compare_records.py EXPECTED ACTUAL`` sorts both
sides by time, sensor, X, Y and the whole record, compares them as multisets,
prints the first differences decoded and a closing line ``N passed, N
failed``, and exits non-zero on any difference, unparsable line or missing
file.

1.3 Stream Generator
--------------------

The generator places hits by kind in global coordinates, maps them to sensors
and schedules every sensor's link. It writes ``BASE.stim`` and ``BASE.hits``.
Its options are plusargs, listed below.

=================  ===============  ==========================================================
Plusarg            Default          Meaning
=================  ===============  ==========================================================
``+kind``          mixed            one of the kinds of the next table
``+seed``          default          seed name, hashed to the generator state
``+duration``      40,000           ticks of hits
``+rate``          2 Mhit/s         hits per second per sensor (6 Mhit/s for mixed)
``+sensors``       8                sensors 0 to n - 1 are active
``+out``           stream           base name of the output files
``+w``             64               W, written into both files
``+l_max``         4,096            L_max, written into both files
``+d_rx``          164              D_rx, written into both files
``+slice_shift``   11               k, written into both files
``+latency``       6                ticks from the send tick to the arrival stamp, at most
                                    1 + D_rx / 16
``+guard``         2                ticks that arrival stamps keep from a window end
``+late``          0                hits per thousand sent after the latency limit
``+dead``          from the seed    sensor whose link dies in the dropped kind
``+good``          40,000           reference good time in ticks, refloss kind
``+quiet``         8,192            hit-free ticks after each relock, refloss kind
=================  ===============  ==========================================================

The link schedule keeps the sensor's guarantees. A word takes 3 ticks on the
link (three symbols per lane), so sends of one sensor are at least 3 ticks
apart, and after 255 words back to back the next word leaves a gap of at least
6 ticks for an idle. Every hit is sent between 1 tick and L_max / 16 - 1 ticks
after its own tick, after a readout delay that is exponential with a mean of
6 ticks for 90% of hits and uniform up to the limit for the rest. A hit that
cannot be sent within the limit is dropped by the generator and appears in
neither file. The arrival stamp in the hit file is the send tick plus the
latency. The guard keeps arrival stamps out of the 2 ticks either side of
every window end, so a stamp that differs from the nominal one by up to 2 ticks
cannot move a hit to another window. The coarse field is the hit tick modulo
2^16.

Only truncation at 255 hits, bank splits and carry overflow depend on the exact
arrival stamps. Every other result is the same for any stamp within the
latency limit, because then no hit is late and every adjacent pair meets in a
slice. A testbench that checks those three rules on a stream must either match
the receiver's latency with ``+latency`` and stay within the guard, or write
the hit file again from the stamps that its receivers produced.

The kinds are listed below.

=========  ====================================================================
Kind       Stream
=========  ====================================================================
noise      single hits on random pixels at the rate
xray       photons of 1 to 6 hits (mean 3.85) sharing their charge, 20 fine
           units of time spread
tracks     straight tracks of 10 to 70 pixels at any angle, half of them
           starting within 40 pixels of a seam, 3% of pixels missed
hot        noise plus one hot pixel per sensor firing every 3 to 4 ticks for
           stretches of 200 to 800 hits, half of the time; sensor 1 has its hot
           pixel on column 255
burst      noise plus a stretch of photons above the link peak on every sensor,
           so the links run full
slice      photons and short tracks whose arrivals straddle every window end
seam       photons on the column seams, the central seam and the corners, and
           strips of more than 16 hits along a seam
dropped    tracks and photons; one link dies at a third of the run and stays
           dead (``linkdown``)
refloss    tracks and photons with a reference loss (``refloss``), syncs before
           it, and two syncs after the reference returns
mixed      tracks (50%), photons (40%), noise (4%) and hot-pixel stretches (6%)
           at 6 Mhit/s on every sensor, with more photons added to any sensor
           short of the rate after the latency limit
=========  ====================================================================

For the refloss kind the loss starts at a fifth of the run and lasts twice the
quiet time. The hit file gives every active sensor the interval from the loss
start minus 16 ticks, the nominal start of the last good window, to the first
sync after the reference has been good for the good time and a quiet time has
passed. No hit is sent or has its time within the quiet time after the loss
starts or after the reference is selected again, where the timing PLLs relock
and the links retrain, and no hit time lies within 80 ticks of the closing
sync. The exact interval bounds of the image therefore cannot change any
record. The testbench must program the reference good time to the one in the
file header and must finish relock, retraining and the sensor sync within the
quiet time.

The mixed kind leaves out link-peak bursts, dead links and reference loss,
because each of them either exceeds the sustained rate, leaves a sensor short
of it or loses hits. Slice and seam
crossings occur in it on their own. A 200,000-tick mixed stream (seed
mixed-a) gave 239,288 hits, 6.00 to 6.03 Mhit/s per sensor and 5.1 hits per
record. It took 5.3 s to generate and 2.7 s to model.

1.4 Cases
---------

The case directory holds 27 directed cases, one or more for every rule of
section 1.1, and 11 short generated streams, one for every kind and one with
late hits. Each case has its hit file and expected records, and the generated
ones also have their stimulus. The cases and the result that each one shows
are listed in the Model Cases list kept with them. The model's records for
every directed case were compared with the rule that the case covers.

``tests/model/run.sh`` builds the model and the generator into
``build/model``, checks that every committed hit and stimulus file equals what
its generator writes now, checks every stimulus with
``tests/model/check_stim.py``, and compares the model's records for every case
with the committed ones. The stimulus check recomputes the link rules of
section 1.3 (send delay, 3-tick spacing, idles, dead links, tick order) and
that the hit file holds exactly the sent hits with their arrival stamps. The
script prints ``N passed, N failed`` and exits non-zero on any failure,
including a build failure or a missing record file.
``tests/model/run.sh update`` writes the generated inputs and the records
again.

1.5 Independent Check
---------------------

``tests/model/check_model.py`` is a second model written in Python from the
specification alone. It shares no code with the SystemVerilog model and uses
other methods: brute-force pairs of hits within W in time, depth-first
components instead of union-find, and pairwise comparison of the items of every
two edge clusters that overlap in time. It settles the open points of
section 1.1 in the same way. By default it generates 20 random streams with
the generator and compares the records of both models. With ``--stress`` it
uses 48 other streams, and with ``--cases`` it checks the committed cases.

The runs of this check are listed below.

=================================================  ======  =========  =======  =========
Run                                                Inputs  Hits       Records  Agreement
=================================================  ======  =========  =======  =========
``check_model.py`` (20 streams of 8,000 ticks)     20      145,245    51,636   20 of 20
``check_model.py --duration 40000``                20      565,168    195,424  20 of 20
``check_model.py --stress``                        48      427,680    143,010  48 of 48
``check_model.py --stress --duration 40000``       48      1,391,793  398,353  48 of 48
``check_model.py --cases``                         38      --         --       38 of 38
``run.sh``                                         98      --         --       98 passed
=================================================  ======  =========  =======  =========

The streams include W = 0, W = 512 and W = 1,024, k from 8 to 13, bank splits,
carry overflows (L_max = 65,535), late hits, a dead link and a reference loss.
The stress streams are six seeds each of eight kinds with late hits and
unusual settings.

The check found two defects in the merger of the model. The first run found
93 differing records on the two seam streams, because the global pixel lists
were linked wrongly once a span item had been stored. This was fixed before
the model was first committed. The stress streams at 40,000 ticks then showed
one record on a sensor 1 edge joined to a sensor 5 cluster 510 rows away,
because the pixel key of global row 512 aliased row 0 of the next column. With
the model before that fix the same run gives 47 of 48, and the case
seam_outer_rows fails. Both pass after it.

Each check was seen to fail. A record with its charge changed by one gave
``10 passed, 2 failed`` from ``compare_records.py`` with exit status 1, a
missing file and an unparsable line each gave ``0 passed, 1 failed``. The same
change in a committed case gave ``74 passed, 1 failed`` from ``run.sh``, and a
stale stimulus file together with a missing record file gave ``73 passed,
2 failed`` (both runs before the stimulus check was added). A send moved to
1 tick after the previous one, with its hit file written to match, failed the
stimulus check on the spacing and the send delay.

The model was not run with Icarus, and it has not yet been compared with the
RTL.

2 Design Review Tests
=====================

Every finding of the Wainfleet DAQ Design Review Table whose test column
names a unit test has a directed test in ``tests/review``, under the name
that the table gives. Each test drives the smallest group of units that shows
the finding through their ports and registers, works the failing case of the
finding step by step and asserts the fixed behaviour that the Wainfleet DAQ
Functional Specification and the unit documents give. The record builder test
is named ``corner_saturation_record``.

``tests/review/run.sh [test ...]`` builds each test with Verilator
(``--binary --timing``) into ``build/review``, runs it with a limit of 120 s
and passes it only when it runs to its end and prints its ``PASS`` line. A
missing source file, a build error, a crash or a time-out fails the test. The
script prints one line per test and a closing line ``N passed, N failed``, and
exits non-zero on any failure. ``RTL_ROOT`` points it at another copy of the
RTL, which is how the planted faults of section 2.3 were run.

2.1 Tests
---------

The tests are listed in the following table with the finding that each one
covers and the units it drives.

==========================  =======  ===================  =================================================
Test                        Finding  Units                Case and checks
==========================  =======  ===================  =================================================
board_time_free_running     R2       wf_control,          40 timing-system syncs at random times, 6 of
                                     wf_time_cross        them followed by a second one a few ticks later,
                                                          with sensor syncs requested in between. Board time
                                                          advances by exactly one every tick and its cluster
                                                          copy by at most one every cluster cycle. Epoch
                                                          registers, sync count and the cluster-side epoch
                                                          follow every sync, and every sensor sync lands on
                                                          a 2^10 boundary.
clear_needs_ref_selected    R3       wf_control           Loss, relock on osc and its sensor sync, then two
                                                          syncs while osc is still selected and one with the
                                                          PLLs unlocked: every interval stays open. The
                                                          first sync with ref selected, PLLs locked and a
                                                          sensor sync done closes all eight at its epoch.
per_sensor_clear            S1       wf_control           Link 3 is dead and unmasked through a loss. The
                                                          first valid sync closes the other seven, sensor 3
                                                          stays open through three more syncs and closes at
                                                          the first sync after its link trains. A second
                                                          loss keeps the first intervals as previous ones.
ts_reset_keeps_time         S3       wf_control,          ts resets asserted between edges in mid-run and
                                     wf_time_cross        while a sensor sync waits. Board time and its
                                                          cluster copy run on, TIME_LOW is read in the first
                                                          cycle after the reset, epoch, boundary setting and
                                                          intervals are kept, SENSOR_SYNCS is cleared and
                                                          the next sensor sync lands on a boundary. Only the
                                                          full-device reset clears board time.
clear_needs_sensor_sync     S5       wf_control           A sync 5 ticks after the lock rise, with ref
                                                          selected, PLLs locked and links trained but the
                                                          sensor sync still waiting for its boundary, closes
                                                          nothing. The first sync after the sensor sync
                                                          closes every interval at its epoch, and the
                                                          interval is kept as the previous one at the next
                                                          loss.
late_marking                R9       wf_slicer            A hit that left its sensor exactly L_max after its
                                                          time and was stamped 7 ticks (175 ns) later, just
                                                          after the window end, is not late. A hit exactly
                                                          at the watermark is not late, one below it is.
                                                          Watermarks are 16 A - L_max - D_rx, a very old hit
                                                          before the first close is not late, and with
                                                          D_RX = 0 the hit at the limit becomes late.
long_stall                  S2       wf_link_rx,          Serial link at 400 Mb/s through the DELAYF and
                                     wf_slicer            IDDRX2F models. The sweep stops taking, both banks
                                                          and the hit FIFO fill, and board time jumps by
                                                          400,000,000 ticks (10 s) while the FIFO holds at
                                                          least 500 hits. Every hit comes out of the FIFO
                                                          with its full 52-bit time and a stamp at most 16
                                                          ticks after its send, no slice spans arrival
                                                          stamps T_s or more apart or mixes hits from
                                                          before and after the stall, nothing is late, and
                                                          HITS and DROPPED add up.
neighbour_hold              R1       wf_merger,           Sensor 0's seam half is held while sensor 1 reports
                                     wf_slicer,           C at the first hit of its open half, also through
                                     wf_sweep,            20,000 cycles of a hot-pixel hold, while a 3/7 seam
                                     wf_hit_calib         cluster that does not border sensor 1 leaves. The
                                                          halves join once sensor 1 sends its half. A lone
                                                          part is held while the neighbour's C equals its
                                                          last time plus W and leaves at one above. Then
                                                          sensor 1 runs through its own slicer and sweep
                                                          with a cluster from 16 E - 4600 to a border hit
                                                          at 16 E - 4300. After the close at E its C is
                                                          16 E - 4600, not M - W = 16 E - 4324, sensor 0's
                                                          half waits, and the two join after the next
                                                          close.
edge_pairs                  R8       wf_merger            The failing case of R8 gives two records. Pairs
                                                          exactly W apart join and W + 1 apart do not, rows
                                                          two apart never join, the central seam and a chain
                                                          of three parts join. A strip of 20 edge hits is
                                                          sent as a span item, joins a hit next to its end
                                                          with the truncated flag and SPAN_JOINS counting,
                                                          and does not join a hit two rows past it or W + 1
                                                          after it.
masked_neighbour            R10      wf_slicer,           A track crosses the 1/2 seam, sensor 2 sends its
                                     wf_sweep,            half at once and sensor 1 is masked 4 us later
                                     wf_hit_calib,        while its half is still in its slicer. Sensor 1's
                                     wf_merger            C stays at or below the half until its sweep
                                                          closes it, the halves join, the masked slicer
                                                          closes every later window on its timer with C at
                                                          M - W, and a later cluster next to sensor 1
                                                          leaves within one slice time of its hits.
corner_saturation_record    R12      wf_record_build,     The record builder at size 255, charge 262,143,
                                     wf_merger            one above each, the widest inputs and Q = 0, then
                                                          400 random clusters with the output stalled 30% of
                                                          the time. The merger joins 200-hit parts of
                                                          sensors 1, 2, 5 and 6 at their corner (800 hits,
                                                          280,000 charge) and saturates both fields with the
                                                          truncated flag, and two seam parts of 255 hits in
                                                          all are not truncated while 256 are.
host_reset_resend           R5       wf_ring,             1,500 records through the ring and the SDRAM model.
                                     sdram_model          Host resets after 257 words of a packet (header,
                                                          85 records and one word), after a header alone,
                                                          after a last word whose pkt_done was held back and
                                                          between packets. Every cut packet comes again
                                                          whole with its sequence number and first words,
                                                          the records arrive whole, once and in order, and
                                                          pkt_valid stays low in reset.
record_base_marker          R4       wf_framer            Board time starts 2,000 ticks below a carry into
                                                          bit 28. Records made before the carry are offered
                                                          after a periodic marker past it. Then the output
                                                          stalls, 120 records wait in the engines, 2 ms of
                                                          the stall run in real time and board time jumps
                                                          to 10 s, and new records follow. The host's
                                                          reading (bits 47:28 of the latest marker above
                                                          each record's 32-bit field) must give every
                                                          record's full time, and each marker counts the
                                                          region 0 records since the one before.
epoch_order                 S4       wf_framer            Epochs while all nine sources send, while the
                                                          output is stalled and twice within 40 ticks.
                                                          Every record offered three or more cycles after an
                                                          epoch pulse leaves after that epoch's record,
                                                          which carries the epoch, the sync count, zero in
                                                          bits 29:16 and goes to region 0.
==========================  =======  ===================  =================================================

Apart from sensor 1 in ``neighbour_hold`` and ``masked_neighbour``, the
engines of the merger tests are stand-ins in the testbench that send edge
clusters as the Functional Specification (section 4.5) lays them out, with a
hit item carrying its own position and time as both ends of its range. Each
stand-in holds its C below every part it has not yet sent. The
specification guarantees that unsent hits lie at or above C, so a part is
held while a neighbour's C equals its last time plus W, and
``neighbour_hold`` asserts that hold.

2.2 Results
-----------

The run of ``tests/review/run.sh`` at commit 669f448, with the merger and the
framer as they stood in the working tree, gave the results in the following
table. ``rtl/merger`` was not yet under version control, so a run from a clean
export of that commit fails the four tests that use the merger.

==========================  ======  ======  ==========================
Test                        Checks  Result  Note
==========================  ======  ======  ==========================
board_time_free_running     204     pass    182,968 ticks followed
clear_needs_ref_selected    69      pass
per_sensor_clear            45      pass
ts_reset_keeps_time         23      pass
clear_needs_sensor_sync     41      pass
late_marking                29      pass
long_stall                  3,669   pass    760, 20 and 300 hits sent
neighbour_hold              19      pass
edge_pairs                  37      pass
masked_neighbour            27      pass
corner_saturation_record    424     pass
record_base_marker          350     pass    152 records, 12 markers
epoch_order                 176     pass
host_reset_resend           1,799   pass    13 packets, 2 cut
==========================  ======  ======  ==========================

The whole run takes about seven minutes on two cores, almost all of it in the
Verilator builds. The longest simulations are ``long_stall`` at about 3 s and
``record_base_marker`` at about 2 s.

The first version of the framer (commit d5c0a01) failed
``record_base_marker`` with 113 of 350 checks. It took bits 51:32 of a
record's time from board time when the record was offered, so every record
that waited in an engine through the 10 s stall was read by the host 2^32
fine units (6.71 s) late, which is the failing case of R4. The framer of
commit c3624c4 resolves those bits against a progress time that stops while
its output is held, and the test passes.

2.3 Planted Faults
------------------

Each test was run on a copy of the RTL with the flaw of the plan put back,
and each failed. The faults and the first failures are listed in the
following table.

==========================  ======================================  =====================================================
Test                        Fault put back                          Failure
==========================  ======================================  =====================================================
board_time_free_running     a timing-system sync loads board time   board time went from 0x9E7 to 0 at the first sync,
                            with 0                                  its cluster copy as well
clear_needs_ref_selected    the close ignores ref_selected, and     every interval closed at the sync that arrived
                            osc selection no longer clears the      while osc was selected
                            completed sensor syncs
per_sensor_clear            one ready state for all sensors that    no interval closed at the first valid sync
                            needs every link trained
ts_reset_keeps_time         rst_ts clears board time                board time stood at 0 through the ts reset
clear_needs_sensor_sync     the close ignores the completed sensor  every interval closed at the sync before the
                            sync                                    sensor sync
late_marking                watermark 16 A - L_max, without D_rx    the hits at the latency limit and at the watermark
                                                                    were late, watermarks 164 too high, LATE_HITS 4
long_stall                  the FIFO keeps 32 bits of hit time and  held hits came out 2^32 fine units late with
                            the read side takes the upper bits      stamps 268 million ticks off
                            from the current board time
long_stall                  slices by board time at the take        a slice closed at 5,037,312 held stamps from
                            instead of the arrival stamp            5,037,053 on, and held hits lost their times and
                                                                    were flagged late
neighbour_hold              the merger releases when C passes the   sensor 0's half left alone while sensor 1's half
                            last time, as with M in place of C      was open, two records instead of one
neighbour_hold              the sweep reports M - W whatever        C of sensor 1 was 16 E - 4324 with its cluster
                            clusters are open                       open, and sensor 0's half left alone
edge_pairs                  every edge item carries the time range  the two clusters of the R8 case joined
                            of its whole cluster, as a span does
masked_neighbour            the merger ignores the C of sensor 1,   sensor 2's half left before sensor 1's half was
                            as for a masked sensor in the plan      swept, two records instead of one
masked_neighbour            the slicer timer closes only slices     no close in five masked windows, and the later
                            with hits                               cluster was never released
corner_saturation_record    the record builder takes the low bits   size 0 for 256 hits, charge 0 for 262,144, no
                            of size and charge                      truncated flag
corner_saturation_record    the merger takes the low bits of size   the corner cluster came out with size 32 and charge
                            and charge                              17,856
host_reset_resend           the ring moves its read pointer when    a cut packet came again with other content under
                            a packet is in the read FIFO, not at    the same sequence number
                            pkt_done
record_base_marker          the framer sends no record-base         the two records made before the carry were read
                            markers                                 2^32 fine units late
epoch_order                 no epoch records                        no epoch record for any of the four epochs
epoch_order                 epoch records sent only when nothing    records offered after an epoch left before its
                            else waits                              record
==========================  ======================================  =====================================================

2.4 Limits
----------

The following points were not covered or were settled in the testbenches.

* ``board_time_free_running`` follows board time for 182,968 ticks, not for
  the hour of the failing case, because board time cannot be loaded.
* ``long_stall`` and ``record_base_marker`` stand in for 10 s of stall by
  one jump of board time, after 2 ms in real time in ``record_base_marker``.
  ``long_stall`` gives the receiver and the slicer board time through plain
  registers rather than the Gray crossing.
* The masked sensor of ``masked_neighbour`` is shown by its empty hit stream,
  because the slicer and the merger have no mask input.
* The control tests take the loss start as the board time shown in the cycle
  in which ref_lost_ts is high, minus 48, and the epoch as the board time
  shown in the cycle in which the pad rises.
* ``record_base_marker`` counts in word 2 of a marker the records of region 0
  other than markers, which the Functional Specification (section 6.1) leaves
  open.
* ``host_reset_resend`` clocks the SDRAM model from clk_sdram without the
  output DDR register of the top level, and captures read data 2 ns after
  each clock edge.

3 Top-Level Testbench
=====================

The top-level testbench (``tb/tb_top.sv``) drives the pins of
``wainfleet_top`` and checks what leaves them. Every clock comes from a
behavioural model: the oscillator and the timing reference from crystal
models with their own frequency offsets, and every internal clock from the
PLL, edge clock and divider models of the ECP5 primitives. Eight sensor
models answer on the sensor reference and command pairs and send their hits
over the 16 link lanes at 400 Mb/s. An SDRAM model sits on the memory bus
and a bridge chip and host model on the FIFO bus. The testbench reads a
stimulus file, taps every hit at the write side of its receiver FIFO, and
writes the tapped hits as a hit file on which the reference model computes
the records that the host must receive.

The parts of the testbench are listed in the following table.

==============================  ==================  ===========================================
File                            Module              Function
==============================  ==================  ===========================================
``tb/tb_top.sv``                tb_top              board, stimulus, taps, checks, result files
``tb/sensor_model.sv``          sensor_model        link, coarse counter, command receiver
``tb/tb_link_pkg.sv``           tb_link_pkg         8b/10b encoder, command CRC, sent-word type
``tb/clock_source.sv``          clock_source        40 MHz crystal with a ppm offset
``tb/timing_system.sv``         timing_system       reference with losses, sync pulses
``tb/primitives/``              EHXPLLL and others  ECP5 primitive models (section 3.1)
``tb/sdram_model.sv``           sdram_model         SDRAM with timing checks
``tb/ft601_host.sv``            ft601_host          bridge chip, host, register access
``tests/top/tb_primitives.sv``  tb_primitives       self-test of the primitive models
==============================  ==================  ===========================================

3.1 Primitive Models
--------------------

The RTL instantiates EHXPLLL, ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F and
ODDRX1F. Models of DCSC and DCCA are kept as well, because the clock plan
considered them. Each model has the port list and parameters of the cell in
the Yosys cell library. The behaviour of each is given in the following
table. Figures marked assumed are not vendor figures.

==========  ==========================================================================
Model       Behaviour
==========  ==========================================================================
EHXPLLL     Every output counts eighths of a VCO cycle from the reference edge that
            started the VCO, with CLKFB_DIV x (feedback divider) VCO cycles in each
            phase-detector period, so each output is an exact rational multiple of
            CLKI. The feedback output rises on the reference edge. Another output
            lags it by (CPHASE - feedback CPHASE) VCO cycles plus (FPHASE - feedback
            FPHASE) eighths. LOCK rises after a steady input for the lock time
            (assumed 10 us, set by ``+pll_lock_us``) with CLKFB pulsing CLKFB_DIV
            times per period and the VCO within 400 to 800 MHz. It falls on a period
            step of more than 1% and two periods after CLKI stops, while the VCO runs
            on. RST (with PLLRST_ENA) stops the outputs low. Each falling edge of
            PHASESTEP moves the output chosen by PHASESEL (00 CLKOS, 01 CLKOS2, 10
            CLKOS3, 11 CLKOP) one eighth of a VCO cycle, later for PHASEDIR 0. The
            lock time, the 1% step and the PHASESTEP edge are assumed.
ECLKSYNCB   STOP passes two flip-flops on the falling edge of ECLKI, and the gate
            changes only while the clock is low.
CLKDIVF     DIV 2.0 toggles on every rising edge and DIV 3.5 gives four half cycles
            high and three low. RST holds the output low. A release within 1 ns of a
            rising edge while the clock runs is reported and counted as a hazard.
            Each rising edge of ALIGNWD holds the output one more input cycle.
DCSC        MODESEL 1 is a plain multiplexer. Otherwise the DCSMODE modes apply, and
            POS and NEG switch only on an edge of the outgoing clock, so a dead clock
            blocks the switch. SEL1 and SEL0 must be driven equal.
DCCA        The enable is taken while CLKI is low.
DELAYF      128 taps of 25 ps, transport delay that keeps every edge. LOADN low
            loads DEL_VALUE, each rising edge of MOVE steps one tap (DIRECTION 0
            up), and CFLAG shows the end of the range in the selected direction.
IDDRX2F     Samples D on both ECLK edges and presents the four samples taken before
            each SCLK rising edge, Q0 the earliest. A sample within 150 ps of a data
            edge, before or after it, is a random bit. ALIGNWD moves the word
            boundary by two samples.
ODDRX1F     D0 and D1 are taken on the rising edge of SCLK. D0 leaves at once and D1
            at the falling edge, so a bit set in one cycle is on the pad through the
            next. The command path delay of the board is therefore one tick.
==========  ==========================================================================

``tests/top/tb_primitives.sv`` checks the models with the settings of the
clock block: exact edge counts over 40,000 reference cycles for every PLL
output, CLKOP on the reference edge, the capture clock 1.4 ns after CLKOP and
1.8 ns after four delaying and two advancing steps, lock after the lock time,
lock kept through a 100 ppm step and lost on a 5% step and on a stopped
reference, the free-running VCO, reset, a feedback left open, ECLKSYNCB
stopping without a runt pulse, the divider ratios, ALIGNWD and the release
hazard, the tap delays, CFLAG and LOADN, clean words at 1.25 ns from the
sampling edges and random samples at 0.1 ns, ALIGNWD of the gearbox, the
forwarded clock and the command bit timing of ODDRX1F, DCCA, and both DCSC
modes. It passes 50 checks in Verilator (1.13 ms simulated in 3.9 s) and in
Icarus (41 s).

3.2 Sensor Model
----------------

The sensor model multiplies its reference by ten for its bit clock, so each
reference period carries one symbol on each lane, bit a first. It keeps a
16-bit coarse counter that advances on every rising edge of the reference. It
samples the command line on the falling edge, takes the first 1 as bit 39 of
a frame, checks the start field and the CRC-8, and loads the counter with V
in period t + 4 for a sensor sync whose bit 0 came in period t. Register
writes are kept and counted.

A word goes out in the first reference period in which the counter has
reached the low 16 bits of its send tick. Lane 0 carries bytes 5, 3 and 1 and
lane 1 bytes 4, 2 and 0. The model sends K28.5 when it has nothing to send,
at most 255 words in a row, and a status word (kind 1) after 256 word times
without a word, because the receiver deskews only on data. A corrupted word
has one symbol replaced by an invalid code (a 6b block with five ones), and
two idles follow it. A dead link stops and rests low, and the words due
meanwhile are never sent.

Each lane has a delay from the reference edge to its first bit, made of a bit
phase, a whole number of bits up to nine, and on one lane of each sensor a
skew of up to four symbols, all drawn from the seed. The bit phase is taken
from a grid of four steps per bit (``+phase_grid``, 0 for any phase). Every
distinct phase adds its own simulation time steps: on the first 300 us of the
noise run, 16 free phases gave 8.3 us per second, four phases 27.6 and one
phase 52.

3.3 Run Sequence
----------------

The oscillator and the reference start with the offsets of ``+osc_ppm`` and
``+ref_ppm``. Once the host domain leaves reset, the testbench writes the
registers in the following table through the bridge model, retrying while a
domain refuses.

=================  ==========================================================
Register           Value
=================  ==========================================================
GOOD_TIME          reference good time of the stimulus header, default 2,000
SYNC_DELAY         1, the command path delay of the models
SYNC_BOUNDARY      7
WINDOW             W of the stimulus
SLICE_SHIFT,       the stimulus settings, for every engine
L_MAX, D_RX
TABLE_ADDR,        the table entries that differ from q = ToT and w = 0, in
TABLE_DATA         runs of consecutive addresses
=================  ==========================================================

The run starts when the reference is selected, every link is trained and
every sensor counter equals board time. Stimulus tick t is then driven at
board time t + T0, where T0 is the next multiple of the slice length at least
64 ticks ahead, so every window of the stimulus stays a window. The coarse
field of every word is moved by T0. Words are handed to each sensor 4,096
ticks before their send tick. Syncs, reference losses, dead links and mask
writes follow the stimulus, and host stalls, code errors, resets and a step
of the reference offset follow the options in the following table.

====================  ===========================================================
Option                Effect
====================  ===========================================================
+stim=FILE            stimulus file, required
+seed=N               seed of lane delays and error positions
+osc_ppm, +ref_ppm    frequency offsets of the oscillator and the reference
+ref_ppm_late         new reference offset from the middle of the run
+stall_on_us,         host stall pattern of the bridge model
+stall_off_us
+stall_first_us=N     host stall for the first N us of the stimulus
+errors=N             N corrupted words per sensor, spread over the run
+resets=LIST          domains reset one at a time through RESET_REQUEST
+phase_grid=N         bit phases per lane (section 3.2)
+pll_lock_us          PLL lock time of the models
+ready_us=N           start-up on the reference checked within N us (section 3.4)
+marker_period=N      MARKER_PERIOD during the stimulus, 64,000 again after it
+packet_log=FILE      time, region and length of every packet at the ring output
+hits, +windows       output files: tapped hits, windows left out
+records, +other      output files of the host model
====================  ===========================================================

After the end tick of the stimulus and the last reset, the bridge stall is
lifted and the run ends 50 us after the last record or marker.

3.4 Checks
----------

The testbench reads the design through the hierarchical references in the
following table. They are the only places where it looks inside the design.

============================================  ==========================================
Reference                                     Use
============================================  ==========================================
dut.board_time                                board time for the stimulus and the checks
dut.link_trained                              readiness and windows of allowed loss
dut.u_clocks.ref_selected, pll_locked         readiness, progress lines
dut.g_rx[s].u_rx.u_core.u_fifo.wr_*           hit tap at the FIFO write side
dut.lost_start, dut.lost_end                  reference-lost intervals of the engines
dut.pkt_valid, pkt_ready, pkt_data, pkt_last  packet stream from the ring to the bridge
dut.merger_overflow                           hold-buffer overflow pulses
dut.record_valid, beat_valid, merged_valid,   transfers along the record path, counted
ring_valid and their ready signals            for the progress lines
dut.rst_*, dut.clk_*, dut.reg_*.stb           resets, clocks and register strobes
============================================  ==========================================

A tapped FIFO entry holds column, row, ToT, the 52-bit hit time and the
difference d of the arrival stamp from the extended coarse time, and the
stamp is the extended time plus d, less 2^16 when d is at least 2^16 - 64.
The checks are listed in the following table.

====================  ===================================================================
Check                 Rule
====================  ===================================================================
hit matching          every sent word arrives once, in order, with its fields, unless
                      it was corrupted, sent while its link was untrained, dead or
                      masked, or fell in the run's end while a link retrained
arrival stamp         A minus the send tick lies from 2 ticks to D_rx / 16 ticks
coarse extension      the extended time is the latest tick with the sent coarse value
                      at or before the send tick
FIFO drops            none outside the windows of allowed loss
sensor counters       after every sync the counter equals bits 15:0 of board time, and
                      it never leaves it
packets               header type 1, length a multiple of 3 up to 510, pkt_last on the
                      last word only, sequence numbers consecutive per region, a repeat
                      of the last number taken as a resend
time markers          counts match the records since the last marker, periodic markers
                      at most MARKER_PERIOD + 64 ticks apart and never back, record-base
                      markers with the low 28 bits clear, cluster records in region 0
                      after a marker, with a full time inside the run
epoch records         one for every sync, with the board time of the ts cycle in which
                      the sync pad rose, and sync counts that rise
reference loss        every sensor's interval starts at most 64 ticks before the loss and
                      ends at a sync; status records 0x22 for the loss and 0x23 for every
                      close
cluster reset         the framer sends a status record and a periodic marker before any
                      other record, and a status record 0x01 for every cluster reset
dead link             a status record 0x03 from the sensor of every dead link
counters              WINDOW_ERRORS of every engine and merger overflow pulses stay zero
models                the bridge and SDRAM models count no error
outputs               no bridge, SDRAM, sensor or lamp output unknown after its reset
reset probes          after a reset through RESET_REQUEST, reads to the domain are
                      refused or answered with the register's reset value, and the first
                      strobe lands within 64 domain cycles of the release
start-up on ref       with +ready_us, within that time of power-up STATUS of the clock
                      block shows ref selected and good, no relock in progress and both
                      timing PLLs locked, and every link is trained, or the run ends
                      there; SWITCHES reads one switch to ref and none to osc after the
                      switch and again at the end
====================  ===================================================================

3.5 Record Comparison
---------------------

The reference model runs on the tapped hit file, which carries the settings,
the tables and the reference-lost intervals that the engines received, so
every arrival stamp and interval is the one that the image used.
``tests/top/filter_records.py`` leaves out the records whose time falls in a
window around a reset of the word, cluster or SDRAM domain, from two slice
lengths plus L_max before the reset to one slice length after the last probe,
because hits in the FIFOs, banks and ring are lost there. The kept records are
compared with ``tools/compare_records.py``.

3.6 Runs
--------

``tests/top/run_ci.sh`` builds and runs the self-tests of the primitive
models and of the sensor model (``tests/top/tb_sensor.sv``: encoder tables,
disparity, run length and commas, the command CRC examples of the control
unit, the sync load in period t + 4, lane bytes, status words, a dead link),
then builds the testbench, the reference model and the stream generator into
``build/tb``, runs the list in ``tests/top/tests.txt`` two at a time
(``JOBS``), and prints ``N passed, N failed``. A missing source file fails the
build. The list is given in the following table. A link retrains for about
0.81 ms after a relock or a word reset, so the runs that cause one use
generated streams long enough to carry traffic after it.

==============  ================================================  ==================================
Run             Stimulus                                          Options
==============  ================================================  ==================================
mixed_stall     gen_mixed, 6 Mhit/s, tables                       host stalls of 15 us every 40 us
errors_drift    gen_tracks                                        3 corrupted words per sensor,
                                                                  +45 and -38 ppm, then +52 ppm
dropped         gen_dropped                                       none
refloss         refloss, 150,000 ticks, quiet time 36,000         none
resets          gen_xray                                          ts, cluster, sdram and host resets
reset_words     xray, 80,000 ticks                                word_left and word_right resets
ref_41mhz       gen_tracks                                        reference at 41 MHz (+25,000 ppm),
                                                                  start-up within 1,500 us
ref_43mhz       gen_xray                                          reference at 43 MHz (+75,000 ppm),
                                                                  oscillator +45 ppm, start-up
                                                                  within 1,500 us
==============  ================================================  ==================================

``tests/top/run_full.sh`` generates a mixed stream of 44,000 ticks (1.1 ms)
at 6 Mhit/s on all eight sensors and runs it the same way. For a release,
``LIST=tests/top/tests_release.txt tests/top/run_ci.sh`` runs the other
generated cases, one of them with any bit phase on every lane.

``tests/top/run_rates.py`` measures two rates outside CI. ``packets`` stalls
the bridge for the first 4 ms while markers every 64 ticks fill region 0, with
or without a sync every 64 ticks that fills region 1 with status records, and
both go on for 250 us after the stall. A third case stalls it for the first
350 us of a 600 us mixed stream at 6 Mhit/s on all eight sensors, so that
144 MB/s is written while the packets are measured. It takes the mean start-to-start time
of the first 13 full packets after the stall, and fails a run below 144 MB/s
or whose packets do not come from the regions with a backlog. ``engine`` runs
X-ray streams of about 450 us on sensor 0 at 9 to 11.5 Mhit/s and slice
shifts 11 to 13, and on all eight sensors at 6 Mhit/s and slice shifts 12 to
14, and counts the hits dropped at the hit FIFO. A run fails when a check
other than a dropped hit and its lost word fails, or when hits are dropped at
6 Mhit/s.

3.7 Results
-----------

``tests/top/run_ci.sh`` was run once with every unit present, the merger,
framer, ring and sweep as working copies that were still being changed. It
gave ``2 passed, 6 failed``: both model self-tests passed, and every bench run
failed on the faults listed below, with every sent hit tapped where no loss
was allowed. The build took 5 min on two cores. The runs are given in the
following table, with the earlier runs that used idle stand-ins for the
engines and the framer (marked stand-in), which are not part of the
repository.

================  ========  ==========  ===============  =========================================
Run               Sent      Tapped      Simulated, wall  Result
================  ========  ==========  ===============  =========================================
mixed_stall       5,974     5,974       1,138 us, 68 s   every record read back as zeros
errors_drift      1,504     1,488       1,191 us, 115 s  16 corrupted words lost; lock kept through
                                                         a 90 ppm step
dropped           1,355     1,355       1,191 us, 74 s   every record read back as zeros
refloss           1,757     1,757       4,724 us, 252 s  links trained 32,249 to 32,495 ticks
                                                         after each relock; intervals start 479
                                                         ticks after the loss
resets            1,319     1,319       1,306 us, 77 s   first strobe 10, 8 and 11 cycles after
                                                         the ts, cluster and sdram releases;
                                                         records read correctly after the sdram
                                                         reset, with marker faults
reset_words       3,117     1,906       2,983 us, 173 s  1,211 hits lost while the links retrained
noise, stand-in   644       644         1,088 us, 59 s   model records on the tapped hits equal
                                                         the gen_noise case once T0 is removed
full, stand-in    51,850    51,850      2,112 us, 163 s  1.1 ms at 5.9 Mhit/s per sensor, no hit
                                                         lost, stamps 3 to 7 ticks
================  ========  ==========  ===============  =========================================

The runs found the following faults outside the testbench.

* The reference-lost interval starts 479 ticks after the reference stopped,
  not before it. The timing PLL loses lock two reference periods after the
  reference stops, which asserts rst_ts, so the ts domain sees the loss only
  after the relock, and clusters with hits in those 479 ticks would not be
  flagged.
* The bridge model reports four protocol errors at 5 ns, before the device
  reset reaches the host domain, because the bridge outputs start at zero.
* Every record reached the bridge as three zero words. The SDRAM model
  reports the controller's first precharge, at 210.47 us, as 8 ns (one SDRAM
  cycle) before the end of its 200 us power-up wait. It then refuses the
  initialization and never drives read data, and zero words are read back in
  both regions.
  This was seen on working copies of the engine, framer and ring, in which
  records counted at the engines, the framer and the bridge agreed (349
  expected by the model and 361 received, 12 of them written before the
  first hit).

Every run takes 0.87 ms of start-up, most of it the receivers' tap scan. The
runs went at 10 to 19 us of simulated time per second of wall time, two at a
time on a shared machine. No record comparison has passed yet, the bench has
not been compiled with Icarus, and the release list has not been run.

4 Interface Models
==================

Two behavioural models stand for the parts on the board outside the FPGA.
``tb/sdram_model.sv`` is the 64 MiB SDR SDRAM with its timing checks, and
``tb/ft601_host.sv`` is the FIFO bridge chip in its single-channel
synchronous mode together with a host that checks and files what it
receives. Both count every violation in their ``errors`` output and print
it, both compile with Verilator and with Icarus, and neither is part of the
design.

4.1 SDRAM Model
---------------

The model holds 16M words of 32 bits, one for every bank, row and column
(4, 8,192 and 512), with a written flag per byte. Bytes never written read
as unknown. Commands are taken at the rising clock edge with CKE high: NOP
and deselect, ACTIVE, READ and WRITE with and without auto precharge,
PRECHARGE of one bank or of all (A10), AUTO REFRESH, LOAD MODE REGISTER and
BURST TERMINATE. The mode register sets burst lengths of 1, 2, 4, 8 and full
page, sequential or interleaved order, CAS latency 2 or 3 and single-word
writes. DQM masks write data at its own edge and read data two edges later.
A READ or WRITE cuts the burst before it, a PRECHARGE or BURST TERMINATE cuts
a read CL - 1 words after it and a write at its own edge, as in the usual
SDR datasheets.

Read data for edge k + 1 is driven tAC after edge k and held until tOH after
edge k + 1, each seen at the device's pins after a board and buffer delay
between BOARD_MIN and BOARD_MAX. The model's defaults leave out the board
delay, and the top-level testbench sets the figures of the SDRAM read budget
(Wainfleet DAQ External Interface Timing, section 2), so that a wrong read
latency or capture phase returns wrong data. In between, the bytes that stay driven carry a random value, so
a capture outside the valid window returns wrong data in both simulators.
Every limit is compared with the edge times as they occur, so the clock
period is measured at run time and may change during a run.

The figures that the model checks are given in the following table. They
are assumed figures of a typical part, and those marked as the model's own
were added because any real part has them.

=================  ============  =============================================
Check              Figure        Rule
=================  ============  =============================================
tRCD               18 ns         ACTIVE to READ or WRITE of the bank
tRP                18 ns         precharge to ACTIVE, AUTO REFRESH or mode
tRAS               42 ns         ACTIVE to precharge, auto precharge included
tRC                60 ns         ACTIVE to ACTIVE of one bank
tRFC               66 ns         AUTO REFRESH to any command
tRRD               14 ns         ACTIVE to ACTIVE of any bank (model's own)
tWR                2 cycles      last written word to precharge
tMRD               2 cycles      LOAD MODE REGISTER to any command
tCK                7 ns, 10 ns   shortest period at CL 3 and CL 2 (model's own)
tAC, tOH           6 ns, 2.5 ns  read data window, model defaults; the
                                 top level uses 5.4 ns and 1.8 ns with a
                                 board delay of 4.371 to 7.049 ns
refresh            64 ms / 8192  at most 9 intervals between refreshes, and
                                 at most 8 refreshes behind the average rate
power-up           200 us        only NOP from the first clock edge, then
                                 precharge all, two refreshes, mode register
=================  ============  =============================================

The model also reports an access to a bank without an open row, ACTIVE to
an active bank, refresh or mode register with a bank active, reserved mode
bits, auto precharge in full-page mode, BURST TERMINATE of a burst with auto
precharge, unknown levels on the command, address, DQM or written data
pins, and a WRITE at whose edge read data is still driven on a byte that
DQM did not mask two edges earlier. An auto precharge that would start
before tRAS is reported, because the model does not assume the tRAS lockout
of some parts. After any report the model carries on as if the command had
been taken, so one early command does not hide the rest of a run.

A late refresh is not reported at once. It is held until the next ACTIVE,
which reports it. When the controller first runs the power-up sequence
again (precharge all, two refreshes and the mode register), nothing is
reported and every byte written before reads as unknown. This is the case
of a controller that waits its start-up time again after an sdram reset,
which loses the contents on a real part and needs none of them. A late
refresh still held at the end of the run is reported then.

Commands count from the first clock edge with CS_N high, because the pins
of an FPGA that is still being configured or reset mean nothing. The
power-up wait is the ``POWER_UP`` parameter in ns (200,000), which
``+sdram_power_up=`` overrides for a unit testbench with a short start-up.
The counts ``reads``, ``writes`` and ``refreshes`` can be read hierarchically.

4.2 Bridge Chip and Host Model
------------------------------

The model drives ft_clk at 100 MHz while ``clk_enable`` is high and follows
the bus protocol of the host unit (Wainfleet DAQ Host Unit, section 2). The
chip holds up to 1,024 words from the FPGA and drives TXE_N high after any
edge that leaves room for fewer than three. The host drains one word per
cycle unless stalled, and ``set_stall(1)`` holds TXE_N high from the next
edge. Command words wait in the chip, RXF_N is low while there are any, and
the chip drives DATA and BE while OE_N is low and in the first cycle after
OE_N rises. A word is taken from the FPGA at every edge with WR_N low, and
given to it at every edge with RD_N and RXF_N low.

The chip model reports the following bus faults: a word written when TXE_N
was high two edges before, into a full chip, with byte enables other than
1111, with unknown bits or with the bus released, WR_N low while OE_N is
low, RD_N low without OE_N low in the cycle before, OE_N falling without a
cycle of released bus before it, the FPGA driving the bus while the chip
drives it, unknown strobes, FT_RST_N or SIWU_N low and GPIO0 high. The
strobes count from the first edge at which WR_N, RD_N and OE_N are all high,
for the reason given in section 4.1.

The host parses the words into packets of the Functional Specification
(section 7.2). A data packet must have a length that is a multiple of 3 up
to 510, and its sequence number must be one more than the previous packet of
its region. Cluster, marker and epoch records must come in region 0 and
status records in region 1, a marker must have bits 24:16 clear and kind 0
or 1, and an epoch record must have bits 29:16 clear. A word where a header
is due that is neither a data nor a reply header is reported.

The host accepts three exceptions to the sequence rule, each only after a
reset that it knows of:

* A packet cut short by a host reset and followed by the same header and the
  same first words is dropped. Replies to commands may come between the two.
* A packet equal word for word to the previous one of its region is dropped,
  which covers a reset between the last word and pkt_done.
* After a ring reset the count of a region may start again at 0, and one
  packet of the old count may still come first.

A reset is known when the host's own write to RESET_REQUEST is answered with
status 0 (bit 5 or 6 for a host reset, bit 4 or 6 for a ring reset), or when
the testbench calls ``note_reset`` with the same bits. A packet may be cut
only if its header was written within 40 host cycles (400 ns) after that
reply. This assumes that a request reaches rst_host through the osc domain
within that time, which the clock and reset plan gives as about 100 ns.

``write_reg`` and ``read_reg`` queue a command with a 12-bit tag, wait for
its reply and return its status and data. The reply must carry the tag, bits
13:10 clear, 2 in bits 9:0, the address in word 1 and the written value or,
for a refused or unanswered read, zero in word 2. Replies come in command
order. A command without a reply after 20,000 unstalled cycles returns
status 2, and is an error unless the FPGA took it within 400 ns after a
host reset request was answered, when the host unit drops it by design.

Cluster records go to the file named by ``+records=`` as ``c <w0> <w1>
<w2>``, the format of the record comparison (section 1.2). Every marker,
status and epoch record goes to the file named by ``+other=`` as ``m``,
``s`` or ``e`` with its three words and the number of cluster records
written before it, so the order of region 0 can be rebuilt. The counts
``packets``, ``cluster_records``, ``other_records``, ``replies``,
``resends``, ``duplicates`` and ``stall_cycles`` can be read hierarchically.

Requests can meet in the model as listed in the following table.

====================================  ==========================================
Case                                  Outcome
====================================  ==========================================
calls of write_reg and read_reg from  each gets its own tag and its own reply;
several processes at once             commands leave in the order of the calls
a command waits during a stall        its timeout counts only unstalled cycles
a command queued after a host reset   may be taken before the reset and lost, or
request is answered                   split if it is a write; the testbench must
                                      wait until the reset has taken effect
set_stall while a word is written     the word is taken, TXE_N rises at the next
                                      edge
====================================  ==========================================

4.3 Model Self-Tests
--------------------

``tests/models/run.sh`` builds the self-tests with Verilator and Icarus,
runs them and prints ``N passed, N failed``. A build failure, a missing
record file and a hang each fail. The runs are listed in the following
table.

==========================  =====  ===========================================
Run                         Cases  What passes
==========================  =====  ===========================================
SDRAM, Verilator            27     functional run, start before the first
                                   deselect, regular and missing refreshes,
                                   a second power-up, and 23 single
                                   violations each reported with its rule
SDRAM, Icarus               3      functional run, read and write clash, and
                                   an unknown CS_N
bridge, Verilator           20     four traffic runs whose record files equal
                                   the records sent, and 16 single faults
bridge, Icarus              1      one traffic run
bridge against wf_host      4      four seeds through the host unit RTL
==========================  =====  ===========================================

The run at commit d7569b2 gives 55 passed and 0 failed in 2 minutes, most
of it compiling.

The SDRAM functional run writes and reads every burst length, both orders
and both CAS latencies (CL 2 at 100 MHz) with write and read masks, and
checks every read word at its edge, bytes masked by DQM released, and one
word at 0.2 ns inside both ends of its valid window and 0.2 ns outside. It
cuts reads by READ and PRECHARGE, writes by READ and BURST TERMINATE, and
uses auto precharge on both.

The bridge traffic run sends 200 packets of 0 to 170 records in two regions
with register traffic, twelve host stalls, four host resets that cut a
packet after 0, 1 and 6 words or just before its done, and one ring reset.
The run against wf_host drives the host unit RTL with a ring stand-in that
offers each packet again from its start after a host reset, and with
sixteen registers in every remote domain. It makes two host resets in
mid-traffic and a register read queued during each, which the unit takes in
its first cycles after the reset. On four seeds every record arrived once,
and each run saw one or two cut packets or a whole packet again after a
reset.

Hand-planted faults in copies of the models were each caught: read data one
edge late, read DQM ignored and the tRCD check removed in the SDRAM model,
and the sequence check removed, TXE_N not raised by a stall and the resend
detection removed in the bridge model.

4.4 Clock-Crossing Library Tests
--------------------------------

``tests/lib/run.sh`` tests the four crossings of ``rtl/lib`` with Verilator
at the clock periods of the design (word 10 ns, cluster 11.1 ns, sdram 8 ns,
osc and ts 25 ns) and a few far apart, and prints ``N passed, N failed``.
``run.sh mutants`` plants each of ten faults in a copy of the library and
fails unless a case that passes on the committed library then fails.

The tests and what each checks are given in the following table.

================  ==============================================================
Module            Checks
================  ==============================================================
wf_async_fifo     random valid and ready on unrelated clocks, depths 16 and 512;
                  every word read once in order; none taken or offered while
                  its own side is in reset, nor once three cycles have passed
                  since the other side's reset began; words taken in those
                  cycles lost, and words read in them written before the
                  reset; resets of either or both sides at a random instant in
                  mid-traffic, and a second reset during the flush of the
                  first; the first word after each reset taken within 18
                  periods of the slower clock and delivered within ten; a
                  stopped reader refused only after at least the depth
wf_reg_cdc        reads and writes with one strobe each; back to back from the
                  cycle of each done; a domain in reset refused at once without
                  a strobe; accesses in every cycle after a domain reset ends;
                  the domain entering reset during an access at twelve offsets;
                  no answer after 255 cycles from a stopped clock, and a second
                  access then refused; a host reset during an access at ten
                  offsets, then accesses in every cycle
wf_time_cross     20,000 destination cycles from counts below a carry into bit
                  24 and bit 47, with destination resets: never ahead of board
                  time, never back, never older than one source period and six
                  destination periods
wf_pulse_sync     400 pulses three destination periods apart, each out once
                  within one source and three destination periods; a reset of
                  either side alone after an odd and an even count of pulses
================  ==============================================================

The first run, at commit 4835fef, gave 41 passed and 10 failed. The ten
failures came from three faults in the library.

* ``wf_reg_cdc`` reset its held reply data with the domain. When the domain
  entered reset after it had answered but before the host had taken the
  answer, the host returned status 0 with data 0 (``reset_during`` at 10 ns
  and 8 ns).
* After a host reset the synchronized acknowledge started at 0, so an access
  started two cycles after the reset ended was taken while the domain could
  still hold the abandoned one. The domain answered both as one, and a read
  returned the data of the abandoned access with status 0 (``host_reset`` at
  25, 10, 11.1 and 50 ns).
* ``wf_pulse_sync`` reset its toggle with the source and its synchronizer
  with the destination. A reset of either side alone after an odd number of
  pulses made one pulse that was never sent (``reset`` at every pair).

Commit 2ccd75d changed both modules (tagged register accesses, a reply that
survives a domain reset and a pulse toggle without reset). The run at commit
d7569b2 gives 51 passed and 0 failed, and ``run.sh mutants`` catches all ten
planted faults (FIFO 4, register crossing 3, time copy 2, pulse crossing 1).
The register crossing test at that commit also requires an access to a
domain in reset to be refused in its first cycle, and an access started
while an earlier one is still open to be refused without effect, which the
planted fault that removes the refusal needed.

In the run at commit d7569b2 the worst lag of the board-time copy was
75.0 ns at 10.003 ns, 80.6 ns at 11.111 ns, 46.9 ns at 5 ns and 134.5 ns at
22 ns, one source period and at most five destination periods in every case,
against bounds of 85.0, 91.7, 55.0 and 157.0 ns. The simulations are zero-delay,
so metastability and the skew that the Gray code guards against are not
modelled, and the routed-delay bounds of the crossings are checked after
place and route instead.

5 Line Coverage
===============

``make release-coverage`` builds the top-level testbench as in section 3.6,
with Verilator's line coverage, and runs every frame of the CI list and of
the release list two at a time. ``tests/coverage/run.sh`` takes the flags,
file list and run steps of ``tests/top/build.sh`` and adds
``--coverage-line`` and a simulation loop of its own
(``tests/coverage/coverage_main.cpp``). The stock loop of ``--binary``
aborts on ``$fatal`` before it writes coverage, so a frame that fails or
times out would otherwise count for nothing. A frame that fails its own
checks still counts for coverage, and it is listed with its result. The
counts of all frames are merged with ``verilator_coverage`` and written as
an lcov file, and ``tools/coverage_report.py`` reports the files of
``rtl/``, which excludes the testbench, the primitive models and the
reference model.

A line counts when Verilator places a line point on it. These are the
statements and branches of procedural blocks, so declarations and
continuous assignments are not counted. A line is covered when any point on
it was reached in any instance, so the eight receivers and engines count
once. The bar is 90% of the counted lines of ``rtl/`` in total
(``COVERAGE_BAR``). The target fails when a build fails, when a frame writes
no coverage, when the counts cannot be merged or read, or when the total is
under the bar.

5.1 Result
----------

``make release-coverage`` at commit c7771d0 passed with 4,491 of 4,697
counted lines of ``rtl/`` covered, 95.6% against the bar of 90%. The 13
frames took 32 minutes of simulation in all, run two at a time. Ten passed
their own checks, and three failed them but count for coverage:
``mixed_stall`` (the sorter miss of the README's known issues, 723 of 923
records missing), ``seam`` (the merger released 308 held clusters unmerged)
and ``hot`` (394 of 521 records missing). ``seam`` and ``hot`` are release
frames that had not run before.

The counted and covered lines of each file are given in the following
table. Files without points count for nothing.

================================  ======  =======  =======
File                               Lines  Covered  Percent
================================  ======  =======  =======
rtl/clk/wf_clocks.sv                  54       41     75.9
rtl/clk/wf_ref_monitor.sv             35       35    100.0
rtl/clk/wf_ref_select.sv             119      104     87.4
rtl/clk/wf_request_cross.sv           11       11    100.0
rtl/clk/wf_reset_ctrl.sv              32       31     96.9
rtl/cluster/wf_framer.sv             325      308     94.8
rtl/cluster/wf_hit_calib.sv           51       51    100.0
rtl/cluster/wf_record_build.sv       140      139     99.3
rtl/ctrl/wf_control.sv                80       51     63.8
rtl/ctrl/wf_control_status.sv         27       27    100.0
rtl/ctrl/wf_loss_intervals.sv        116      114     98.3
rtl/ctrl/wf_sensor_command.sv         93       87     93.5
rtl/engine/wf_engine.sv                0        0     none
rtl/engine/wf_slicer.sv              238      225     94.5
rtl/engine/wf_slicer_bank.sv           4        4    100.0
rtl/engine/wf_slicer_counters.sv      21       21    100.0
rtl/engine/wf_slicer_heads.sv          9        9    100.0
rtl/engine/wf_sort.sv                208      207     99.5
rtl/engine/wf_sweep.sv               421      413     98.1
rtl/engine/wf_sweep_front.sv         293      292     99.7
rtl/engine/wf_sweep_lutram.sv          2        2    100.0
rtl/engine/wf_sweep_pkg.sv             0        0     none
rtl/engine/wf_sweep_ram.sv             8        8    100.0
rtl/engine/wf_sweep_sdp.sv             3        3    100.0
rtl/engine/wf_sweep_union.sv          43       42     97.7
rtl/engine/wf_sweep_walk.sv          374      372     99.5
rtl/host/wf_host.sv                   76       68     89.5
rtl/host/wf_host_bridge.sv            84       84    100.0
rtl/host/wf_host_registers.sv         61       43     70.5
rtl/lib/wf_async_fifo.sv              42       42    100.0
rtl/lib/wf_pulse_sync.sv               8        8    100.0
rtl/lib/wf_reg_cdc.sv                 67       63     94.0
rtl/lib/wf_reset_sync.sv               3        3    100.0
rtl/lib/wf_sync_bits.sv                7        7    100.0
rtl/lib/wf_time_cross.sv              18       18    100.0
rtl/merger/wf_merge_record.sv         41       41    100.0
rtl/merger/wf_merger.sv              442      421     95.2
rtl/pkg/wf_pkg.sv                      0        0     none
rtl/ring/wf_ring.sv                   15       15    100.0
rtl/ring/wf_ring_core.sv             392      370     94.4
rtl/ring/wf_ring_host.sv              52       46     88.5
rtl/ring/wf_ring_stage.sv             90       90    100.0
rtl/ring/wf_sdram_ctrl.sv            177      175     98.9
rtl/rx/wf_link_rx.sv                   0        0     none
rtl/rx/wf_rx_core.sv                 114      108     94.7
rtl/rx/wf_rx_counters.sv              42       42    100.0
rtl/rx/wf_rx_decode.sv                26       26    100.0
rtl/rx/wf_rx_deskew.sv                84       80     95.2
rtl/rx/wf_rx_extend.sv                18       18    100.0
rtl/rx/wf_rx_lane.sv                 113      108     95.6
rtl/rx/wf_rx_pkg.sv                    0        0     none
rtl/top/wainfleet_top.sv              18       18    100.0
total                              4,697    4,491     95.6
================================  ======  =======  =======

Most of the lines not reached are register reads and writes that no frame
makes (the identity, version, lamp, I2C and counter registers of the host,
the sync boundary and time registers of the control unit, the clock block's
control and counter registers) and counter saturation. The list of lines is
written to ``build/coverage/coverage/uncovered.txt``.

5.2 Failure Check
-----------------

The bar is checked by ``tools/coverage_report.py``, which the target runs
last. On the merged counts of the same run, ``--bar 96`` gives ``FAIL
coverage: 4491 of 4697 lines of rtl/ covered, 95.6% against a bar of 96%``
and exit status 1, and ``make release-coverage COVERAGE_BAR=96`` passes the
same bar to it. A frame run without its coverage file makes the target fail
before the report.

6 Netlist Smoke Test
====================

``make release-netlist`` runs the top-level testbench on the netlist that
``make synth`` writes, with one frame of the CI list (``dropped``, with its
CI options) and its records compared with the reference model as in
section 3.5. ``tests/netlist/run.sh`` converts the synthesis JSON to Verilog
with Yosys (``tests/netlist/netlist.tcl``), builds ``tb/tb_top.sv`` and its
models with Verilator against the netlist in place of ``rtl/``, and runs
the frame with the run steps of ``tests/top/build.sh``.

The testbench reads some nets inside the design (section 3.4).
``tests/netlist/taps.txt`` lists the netlist nets that carry them, and the
conversion makes each one an output port of the netlist module.
``tests/netlist/check_taps.py`` first checks that every listed net exists
and is driven, because synthesis can leave a named wire behind whose
driver it removed. ``tests/netlist/netlist_top.sv`` wraps the netlist under
the name ``wainfleet_top`` and gives each tap the name the testbench uses.
Five names had no driven net left, and they are rebuilt as listed in the
following table.

====================================  ==============================================
Name in the testbench                 Source in the netlist run
====================================  ==============================================
FIFO ``wr_valid`` and ``wr_ready``    written or dropped, and written (the
                                      receiver's ``hit_written`` and
                                      ``hit_dropped``)
``ring_valid``, ``ring_ready``        both the write of the record FIFO, since
                                      only their conjunction is read
``beat_valid``, ``beat_ready``        the merger's beat take, one engine at a time
``pkt_valid``, ``pkt_ready``          a copy of the ring's output register, loaded
                                      from ``fetch_valid`` when the stage is free,
                                      and the stage's take
``lost_start``, ``lost_end``          a copy of the cluster-domain capture of the
                                      loss intervals
``record_valid``, ``merged_valid``    zero, so the progress lines show no engine
and their readies                     or merger records
``merger_overflow``                   zero. The pulse has no load in the design,
                                      so synthesis removed its register
====================================  ==============================================

The overflow check of section 3.4 therefore cannot fail in this run. A
hold-buffer overflow still releases records unmerged, which differ from
the model.

6.1 Cell Models
---------------

The netlist holds the cells listed in the following table, at commit
e0b52e2. The primitives are simulated with the same models as the RTL
runs, so the smoke test checks the logic that synthesis made around them
and not the primitives themselves.

===============  ======  ======================================================
Cell             Count   Simulation model
===============  ======  ======================================================
TRELLIS_FF       88,888  Yosys ECP5 ``cells_sim.v``
LUT4             66,955  Yosys ECP5 ``cells_sim.v``
CCU2C            15,119  Yosys ECP5 ``cells_sim.v``
TRELLIS_DPR16X4  892     Yosys ECP5 ``cells_sim.v``
DP16KD           183     Yosys ECP5 ``cells_sim.v``
MULT18X18D       72      ``tests/netlist/MULT18X18D.v``, combinational mode
                         only, because Yosys ships no model
``$_TBUF_``      70      Yosys ``simcells.v`` (the bus drivers, which
                         synthesis leaves as tristate gates)
ODDRX1F          17      ``tb/primitives`` (section 3.1)
DELAYF           16      ``tb/primitives``
IDDRX2F          16      ``tb/primitives``
EHXPLLL          4       ``tb/primitives``
CLKDIVF          2       ``tb/primitives``
ECLKSYNCB        2       ``tb/primitives``
===============  ======  ======================================================

The multiplier model computes the 36-bit product of A and B, each signed
when its SIGNED pin is high, and stops the run when a register, bypass or
cascade setting is used. Every multiplier of the netlist has its default
parameters, with SIGNEDA, SIGNEDB, SOURCEA and SOURCEB tied low.

6.2 Coverage of the Test
------------------------

The smoke test covers the logic of the synthesized netlist at zero delay:
the mapping to look-up tables, carry chains, registers, block and
distributed RAM and multipliers, the flattening, the FSM recoding and the
ABC9 mapping, including the whole-design run in which ABC9 stopped on an
internal assertion (README, known issues). It does not cover timing, since
no delays are annotated, the placed and routed netlist, the behaviour of the
primitives beyond their models (PLL lock and jitter, IDDRX2F gearing and
DELAYF steps as built), I/O buffers, which the netlist does not have, or
unknown values, since every TRELLIS_FF starts from its configuration value.
It runs one frame, so it is a smoke test and not a repeat of the CI set.

6.3 Result
----------

The smoke test has not run to its end, so it is an open release check. On
the netlist of commit e0b52e2 (synthesized in 15 minutes, with the ABC9
assertion of the README's known issues), every tap was found driven
(``75 taps driven, 0 failed``), and the conversion wrote 11.7 MB of Verilog.
The build did not finish within the time available, for the reasons below,
so neither the frame nor the planted fault was run.

* With the flattened names of the netlist kept, Verilator wrote 412 MB of
  C++ in four translation units, and the two compiled first were still
  compiling after 15 minutes at -O2. The conversion now makes every name
  private except the ports, which shortens the Verilog from 129 MB to
  11.7 MB.
* With the short names, Verilator took about 21 minutes and 7 GB and wrote
  244 MB of C++ in 280 files with a 25 MB header. At -O1 with one job, the
  precompiled header took 14 minutes and the files about 40 s each.
* ``make release-netlist`` at commit 3226480 compiles one object per file
  (``--output-groups 0``). Verilator took 18 minutes, the two precompiled
  headers 10 minutes, and the first 81 objects 9 minutes at two jobs, so the
  whole build takes about an hour. The run was stopped before the build
  had finished.

The frame itself takes 106 s at the RTL and is expected to run far slower on
the netlist. A release therefore needs this target started well ahead, and
its run time is not known yet.

6.4 Failure Check
-----------------

``make release-netlist-plant`` inverts the look-up table in front of the
register that drives bit 76 of the framer's output record (bit 4 of the X
centroid) in a copy of the synthesis JSON (``tests/netlist/plant.py``), and
passes only when the testbench or the record comparison then fails, so a
build failure does not count. It has not been run, for the
reason above, so the smoke test has not yet been seen to fail.

7 Four-State Run
================

``make release-fourstate`` runs the whole design in Icarus (``iverilog
-g2012``) from power-up through the end of every domain reset, and checks
that no control output is unknown afterwards. Icarus cannot read the RTL
as written (assignment patterns with member names, ``inside`` and unpacked
array parameters), so ``tests/fourstate/run.sh`` elaborates it with the
synthesis front end (``read_slang`` with the hierarchy kept, ``proc`` and
``memory_collect``, and the bitwise multiplexers mapped to gates) and
writes Verilog before any optimization. In that form every ``if`` and
``case`` is a multiplexer, so an unknown condition gives an unknown result
where an RTL simulation would take one branch. The run is therefore more
pessimistic than a four-state simulation of the RTL.

``tests/fourstate/configure.py`` then gives every register with an
asynchronous reset its reset value at time 0, as configuration does in the
device. Without it, the host-domain registers are unknown in the cycles
before the device reset reaches them, and the register crossings' tags,
which have no reset, take that unknown in and keep it (a first run showed
every osc-domain register request unknown for 200 us). Registers without a
reset keep their initial value, or start unknown when they have none, and
so does every memory.

The bench (``tests/fourstate/tb_fourstate.sv``) uses the oscillator,
timing-system, SDRAM and bridge models and the primitive models of
section 3. The sensor model does not compile in Icarus (unpacked structures
in ``tb_link_pkg``), so ``tests/fourstate/comma_lane.sv`` sends K28.5 idles
on each of the 16 lanes at its own phase. Once the host domain is out of
reset, the bench reads TIME_LOW through the bridge, retrying while the ts
domain refuses, and then writes GOOD_TIME with 2,000 osc cycles, so that the
switch to the reference, its relock and the second release of the ts and
word domains fall inside the run. The run ends 20 us (``+settle_us``) after
every domain is out of reset again, or fails at a time-out of 200 us.

Each group of outputs in the following table is sampled 1 ns after every
edge of its clock, from the first release of its reset and while the reset
is low. An output or enable must be 0 or 1, and a shared pad 0, 1 or
released.

=========================  ===========  ==================================================
Group                      Reset        Signals
=========================  ===========  ==================================================
sensor reference and       rst_ts       sensor_ref, sensor_cmd (LVDS outputs)
command
SDRAM                      rst_sdram    sdram_clk, CS_N, RAS_N, CAS_N, WE_N, BA, A, DQM,
                                        the DQ output enable, and DQ as a shared pad
bridge                     rst_host     WR_N, RD_N, OE_N, SIWU_N, RST_N, GPIO0, the bus
                                        output enable, and DATA and BE as shared pads
I2C                        rst_host     both output enables, and SCL and SDA as shared pads
lamps                      rst_osc and  led
                           rst_host
=========================  ===========  ==================================================

The run also fails when a reset never ends, when the register accesses do
not return status 0, or when the SDRAM or bridge model reports an error.

7.1 Result
----------

The run at commit c7771d0 passed, with 7 passed and 0 failed in 254 s of
wall time for 84.5 us of simulated time. Every domain was out of reset at
13.7 us, the reference was selected at 51.7 us, and every domain was out of
reset again at 64.5 us. The groups are given in the following table.

==========================  ==============  =======  =======
Group                       First release   Samples  Unknown
==========================  ==============  =======  =======
sensor reference, command   13.483 us         4,678        0
SDRAM                       10.484 us        18,512        0
bridge                      0.935 us         16,720        0
I2C                         0.935 us         16,720        0
lamps                       0.935 us          6,688        0
==========================  ==============  =======  =======

The SDRAM controller waits 208 us before its first command, so the SDRAM
pins are seen only in their idle state. The run sees no cluster, ring or
receiver traffic, because the links carry idles only and do not finish
training within the run.

7.2 Failure Check
-----------------

``make release-fourstate-plant`` runs the same bench on a copy of the design
in which the reset value of the bridge's OE_N register is 1'bx, and passes
only when the bridge group fails. At commit 3164745 the bridge group
failed with 7,813 of 7,813 samples unknown from 0.935 us, the register
accesses did not complete, every other group passed, and the target
passed.

8 Reset Crossing Check
======================

A domain reset is asserted at any phase of the other domains' clocks, and a
reset of one domain alone is a supported operation in mid-traffic (Wainfleet
DAQ Functional Specification, section 9). A register of a running domain
that takes such a reset as data, enable or asynchronous clear can change in
the same cycle as some of its neighbours and not others. ``make
reset-check`` reports every register that a reset of another domain reaches
without first passing a synchronizer of the register's own clock, and fails
when it finds one. It runs in about 25 s and takes ``BUILD`` like every other
target.

8.1 Netlist
-----------

The check reads the whole top level as the synthesis front end elaborates it
(``read_slang`` with the ECP5 cell library, ``hierarchy``, ``proc``,
``flatten``, ``opt_clean`` and ``write_json``). The netlist holds generic
cells, so every flip-flop keeps the hierarchical name of the variable that it
holds, and each ECP5 primitive is a black box. Before mapping, most enables
and every synchronous reset are multiplexers in front of a flip-flop's data
input, so the report names the data input for them. ``tools/reset_check.py``
does the analysis.

8.2 Domains and Resets
----------------------

The clock of a register is found by following its clock net back through
edge clock synchronizers and global buffers to a PLL or divider output or a
top-level input. The table ``flow/reset_domains.txt`` names the net of each
clock of the Wainfleet DAQ Clock and Reset Plan (section 1), and every
register's clock must trace to one of them. Both edges of a clock belong to
its domain. The capture clock is the only clock merged with another, with
sdram, because it is the same PLL at a fixed phase and the read capture
crossing is timed by place and route (Wainfleet DAQ Functional
Specification, section 10).

A reset synchronizer is a chain of two or more flip-flops on one clock, all
set or cleared by one asynchronous control, whose first stage loads the
opposite constant and whose later stages each load the stage before. The
output of its last stage is a reset of the domain of its clock, wherever the
chain stands. The table lists the resets of the clock and reset plan
(section 6.2), and each must be found as such an output in its domain.
rst_osc is the root. It must reach the asynchronous control of every other
listed reset, which it does through the reset sources of the clock block.
rst_osc and rst_device_ts are asserted only with the full device, when
every domain is reset. They count only at the asynchronous control of a
register of another domain that is not a reset synchronizer stage, because
its release would then fall at an osc or ts edge.

8.3 Rules
---------

A reset reaches a net through combinational logic, and through the
asynchronous control of a flip-flop to its output, since that output follows
the reset at any instant. It never passes a clock edge. Comparisons, shifts,
multipliers and every other cell that is not a bitwise gate, multiplexer or
adder are taken as a whole, so each of their outputs depends on every input
bit.

A violation is a register input that a reset of another domain reaches. The
inputs checked are listed in the following table.

=============================  ================================================
Element                        Inputs checked in its own clock
=============================  ================================================
flip-flop                      data, enable, synchronous reset, asynchronous
                               clear, set or load
memory write port              address, data, enable
clocked memory read port       address, enable, resets
IDDRX2F, ODDRX1F               data, reset and word alignment, each in the
                               clock that samples it
DELAYF                         LOADN, MOVE and DIRECTION, in the word clock of
                               the IDDRX2F that takes its output
=============================  ================================================

The data input of the first stage of a level synchronizer is exempt. Such a
stage is a flip-flop whose output drives nothing but data inputs of
flip-flops of its own domain, with no logic between. A reset synchronizer
clocked by one domain and cleared by the reset of another is itself a
violation, and its output carries that reset on to the registers it clears
and to the logic that reads it. The control inputs of the PLLs, edge clock
synchronizers and dividers are not checked.

The check cannot run, and fails, when a table line or net is wrong, two
domains share a source, a listed domain clocks no register, a register's
clock cannot be traced or is not listed, a listed reset is not found, the
root does not assert every listed reset, or the netlist holds a cell type
that the check does not know. The report lists every domain with its count
of registers, every reset synchronizer with the net that asserts it, and one
line per register and reset.

8.4 Result
----------

On the RTL of commit f022055 the check passes: 81,599 cells, 8,166
registers, 10 domains and 8 reset synchronizers, one for each listed reset,
and no register flagged. Each side of a dual-clock FIFO and each of the
ring's reset views takes the other domain's reset through a level
synchronizer of its own clock, and the loss interval crossing toggles without
reset (sections 9 and 10 of the functional specification).
The registers that the check flagged before these crossings were changed are
listed by place in the run record of the reset crossing check.
``make reset-check`` prints the full list of any flagged register and writes
it, one line per register and reset, to ``reset-check/flagged.txt`` in the
build folder.

8.5 Failure Check
-----------------

Before the design, the target runs ``tests/reset/run.sh`` on the cases of
``tests/cases`` (``reset_good.sv``, ``reset_bad.sv`` and their table).
``make reset-check-cases`` runs the cases alone, and CI runs both targets as
checks that must pass. Each run is listed in
the following table with what it must give.

==============  ===========================================  =====================================
Run             Input                                        Must give
==============  ===========================================  =====================================
good            peer resets through level synchronizers,     pass, no register flagged
                a flush from its own reset and a
                synchronized peer reset, held data without
                reset, a shifted clock of one PLL, a
                device-only reset read as held data
bad             a reset view, a combined reset, a foreign    fail, exactly the ten registers of
                reset as data, a register cleared by its     ``reset_bad.expected``
                own reset and read in another domain, a
                foreign reset on a memory write enable, a
                synchronizer stage that also feeds logic,
                the root on a register of another domain
no_device       good, with the device line left out          fail, the held device-only value
no_word         good, with the word clock and reset left     cannot run, a clock not in the table
                out
spare_clock     good, with a data input listed as a clock    cannot run, a clock that clocks
                                                             nothing
not_reset       good, with a register listed as a reset      cannot run, not a reset synchronizer
unknown_cell    good, with one flip-flop retyped as a latch  cannot run, unknown cell type
==============  ===========================================  =====================================

At commit 35af2bc all seven runs passed (``7 passed, 0 failed``).

8.6 Limits
----------

The check is structural. It does not judge a crossing of ordinary data
between domains, only the paths that a reset takes, and it does not show
whether a flagged path can change a register's value in a given state. The
whole-cell dependency of comparisons, shifts and multipliers can flag a
reset bit that the logic masks. The table's merge of the capture clock and
its two full-device resets are taken from the clock and reset plan and are
not derived from the netlist.

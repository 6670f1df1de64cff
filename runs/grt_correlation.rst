Global-route estimate against extraction (release 2.2)
======================================================

Release 2.2 is built at 6.666 ns with the repair at global route on
(runs/global_route_overflow.rst, Revision 2.2). On the router's estimate that
repair finds 112 failing endpoints at -0.405 ns and resizes 3,272 cells
(3,119 up), yet the released layout signs off at +0.393 ns in the 150 MHz
functional mode at the slow corner. This study compares the estimate with the
sign-off's extraction on the released databases, finds where the estimate
goes wrong, and judges a correction by running the global-route stage again.

Method
------

Each session loaded one database as the stock global-route stage does
(corners ``slow`` and ``fast``, the layout's Liberty, the database,
``constraints/func_150.sdc`` with the tree built, ``flow/layer_rc.tcl``,
propagated clocks) and listed the worst path to every endpoint at the slow
corner:

* ``5_1_grt.odb`` with ``estimate_parasitics -global_routing``, which reads
  -0.310 ns and TNS -2.944 ns with the stage's own constraints, exactly the
  stage's last report;
* ``6_final.odb`` with the sign-off's ``slow_1p08V_125C.spef``, whose
  capacitance unit carries the slow factor of 1.12. It reads +0.393 ns
  (functional) and +0.158 ns (capture), as the sign-off does.

Endpoints are paired by name. The difference below is extracted slack less
estimated slack, so a positive figure means the estimate is pessimistic.
Only the 8,020 endpoints of ``clk`` are counted.

``make grt-correlation GRADE=150`` repeats both sessions and the pairing
(``scripts/grt_correlation.tcl``, ``scripts/grt_correlation.py``) and writes
them to ``build/own_checks/grt_correlation``. ``GLOBAL_ROUTE_FITTED_RC=1``
takes the fitted values for the estimate, and ``LEVEL=sar_checker_m6`` the
derivative. Slacks are rounded to the picosecond before they are paired.
The target fails where a loaded driver has no parasitics (the derivative's
SPEF on release 2.2's layout left 32,285 drivers partly annotated), on a
line of either table that it does not understand, and where an endpoint
stands in one table only.
On release 2.2's layout (run grt-correlation-2.2) it gives every slack,
difference and statistic of this record to the picosecond, the worst
endpoints of both columns included. The bins differ by up to six endpoints
(5,157, 1,369 and 783 against 5,163, 1,367 and 779 before, and 365 and 365
against 370 and 360 with fitted values), which is fewer than the endpoints
within a picosecond of those edges (31 at +0.1 ns and 9 at +0.3 ns before,
12 at each of -0.1 ns and +0.1 ns with fitted values). In the functional
mode the estimate's TNS is -2.940 ns, against -2.944 ns with the stage's
own constraints, which leave ``scan_en`` free.

Layer values at global route
----------------------------

``flow/layer_rc.tcl`` takes effect in the stage. Plain OpenROAD returns
the scene names from ``sta::scenes``, so the file's ``$scene name`` fails
there (as does ``read_corner_parasitics``). The layout tool returns scene
objects, so in the flow every platform value is set at each corner with that
corner's factor.
``report_layer_rc`` after the file, in the stage's load order:

.. list-table:: Values in force at global route
   :header-rows: 1

   * - Layer
     - R (ohm/um)
     - C slow (fF/um)
     - C fast (fF/um)
   * - Metal2
     - 2.54
     - 0.189
     - 0.149
   * - Metal3
     - 1.54
     - 0.205
     - 0.161
   * - Metal4
     - 0.631
     - 0.186
     - 0.146
   * - Metal5
     - 0.684
     - 0.0960
     - 0.0755
   * - Via1 to Via4
     - 20 per cut
     -
     -

These are what the file means to set, so the capacitance factor is applied
once in the estimate, as it is once in the sign-off's SPEF. The sign-off
extracts with the kit's rules file and the LEF's cut resistances. Its
extraction was reproduced from ``6_final.def``, and the SPEF was equal to
the sign-off's apart from the date and the capacitance unit.

Correlation before
------------------

.. code-block:: none

   estimate WNS -0.310 ns (21 endpoints failing), extracted WNS +0.393 ns
   difference over 8020 endpoints: mean +0.134, median +0.053, stdev 0.188,
   5% -0.024, 95% +0.574 ns
   30 worst endpoints by extraction: mean +0.584, from +0.432 to +0.729 ns

.. list-table:: Endpoints by slack difference (ns)
   :header-rows: 1

   * - Difference
     - Before
     - Fitted values, same routes
     - After, stage run again
   * - below -0.3
     - 15
     - 162
     - 50
   * - -0.3 to -0.1
     - 88
     - 370
     - 302
   * - -0.1 to +0.1
     - 5163
     - 7128
     - 7272
   * - +0.1 to +0.3
     - 1367
     - 360
     - 396
   * - +0.3 to +0.5
     - 779
     - 0
     - 0
   * - +0.5 to +0.7
     - 522
     - 0
     - 0
   * - +0.7 and over
     - 86
     - 0
     - 0

In every column, the endpoints read optimistic by more than 0.2 ns have at
least 1.81 ns of extracted slack (memory mask inputs behind long wires).

.. list-table:: The worst endpoints at sign-off, slack (ns)
   :header-rows: 1

   * - Endpoint
     - Estimate
     - Extracted
     - Difference
     - Fitted values, same routes
     - Difference
   * - ``u_chan_b.b_s1_im[0][28]``
     - -0.294
     - +0.393
     - +0.687
     - +0.291
     - +0.102
   * - ``u_chan_b.b_s1_im[0][26]``
     - -0.287
     - +0.416
     - +0.703
     - +0.306
     - +0.110
   * - ``u_chan_b.b_s1_im[0][27]``
     - -0.310
     - +0.419
     - +0.729
     - +0.333
     - +0.086
   * - ``u_chan_b.b_s1_re[0][24]``
     - -0.207
     - +0.429
     - +0.636
     - +0.354
     - +0.075
   * - ``u_chan_b.b_s1_re[0][22]``
     - -0.198
     - +0.442
     - +0.640
     - +0.345
     - +0.097
   * - ``u_chan_b.b_s1_re[0][27]``
     - -0.177
     - +0.450
     - +0.627
     - +0.392
     - +0.058
   * - ``u_chan_b.b_s1_re[0][25]``
     - -0.178
     - +0.455
     - +0.633
     - +0.364
     - +0.091
   * - ``u_chan_b.b_s1_re[0][18]``
     - -0.209
     - +0.465
     - +0.674
     - +0.379
     - +0.086
   * - ``u_chan_b.b_s1_im[1][27]``
     - -0.030
     - +0.476
     - +0.506
     - +0.372
     - +0.104
   * - ``u_chan_b.b_s1_im[0][24]``
     - -0.209
     - +0.484
     - +0.693
     - +0.435
     - +0.049
   * - ``u_chan_b.b_s1_re[0][20]``
     - -0.125
     - +0.484
     - +0.609
     - +0.416
     - +0.068
   * - ``u_chan_b.b_s1_re[0][28]``
     - -0.141
     - +0.488
     - +0.629
     - +0.435
     - +0.053
   * - ``u_hermitian.h_s1_second[0][25]``
     - -0.134
     - +0.505
     - +0.639
     - +0.415
     - +0.090
   * - ``u_chan_b.b_s1_im[0][23]``
     - -0.174
     - +0.509
     - +0.683
     - +0.472
     - +0.037
   * - ``u_chan_b.b_s1_im[1][26]``
     - +0.012
     - +0.511
     - +0.499
     - +0.411
     - +0.100
   * - ``u_chan_a.a_s1_prod[0][28]``
     - +0.093
     - +0.552
     - +0.459
     - +0.391
     - +0.161

Cause
-----

On the worst path (``u_chan_b.b_vec_i_copy[1][0][1]`` to
``u_chan_b.b_s1_im[0][27]``) the estimate arrives 0.90 ns later and the
capture clock 0.17 ns later, and every stage is slower because every net
carries more capacitance. Its first nets:

.. list-table:: Nets of the worst path
   :header-rows: 1

   * - Net
     - Pins
     - Routed (um)
     - Estimate (um)
     - C estimate / extracted (fF)
     - R estimate / extracted (ohm)
     - Driver delay estimate / extracted (ns)
   * - ``u_chan_b.b_vec_i_copy[1][0][1]``
     - 5
     - 66.2
     - 93.8
     - 15.60 / 10.05
     - 515 / 350
     - 0.448 / 0.427
   * - ``_09694_``
     - 4
     - 12.4
     - 34.4
     - 6.52 / 2.22
     - 227 / 166
     - 0.151 / 0.126
   * - ``_09762_``
     - 6
     - 19.7
     - 43.0
     - 7.46 / 2.73
     - 416 / 129
     - 0.155 / 0.131
   * - ``_09772_``
     - 2
     - 1.8
     - 5.7
     - 1.08 / 0.26
     - 74 / 41
     - 0.157 / 0.142
   * - ``net21440``
     - 6
     - 53.0
     - 83.6
     - 16.38 / 8.63
     - 516 / 284
     - 0.292 / 0.244
   * - ``_00599_`` (gated clock)
     - 2
     - 2.2
     - 15.0
     - 2.95 / 0.28
     - 151 / 41
     - 0.237 / 0.200

Over all 40,629 nets the estimate has 1.32 times the extracted wire
capacitance (419.6 pF against 318.3 pF) and 1.76 times the resistance, and
the median net 1.82 times the capacitance. The estimate's own length was
measured by layer by giving the layers unit capacitances, and the routed
length from ``6_final.def``:

.. list-table:: Signal wire length (mm), 39,695 nets
   :header-rows: 1

   * - Layer
     - Estimate
     - Routed
   * - Metal2
     - 0.760
     - 0.400
   * - Metal3
     - 0.447
     - 0.592
   * - Metal4
     - 0.562
     - 0.490
   * - Metal5
     - 0.577
     - 0.424
   * - All
     - 2.346
     - 1.906

The excess does not grow with the net. Two-pin nets carry 7.4 um to 8.3 um
more than their routes whether they are 5 um or 200 um long, and each net
about 3.5 um more per pin (3.85 at two pins, 3.09 at six), most of it on
Metal2. That is the mean distance from a pin to the centre of its gcell
(7.2 um square), so the estimate joins every pin to its gcell's centre.
Since most nets here are short (the median two-pin net is routed in 6.8 um),
the stubs weigh heavily: two-pin nets under 5 um are estimated at 3.3 times
their length. The estimate also counts 389,000 vias against 274,000 in the
routed layout.

The platform's values add to this. On the routed lengths they give 1.09
times the extracted capacitance (Metal2 to Metal4 above it, Metal5 at 0.62
of it), and their Metal2 resistance of 2.54 ohm/um is five times the LEF's
0.103 ohm per square on a 0.2 um wire. They are a fit made on other designs,
so they do not absorb the stubs of this one.

The other candidates were measured on the same routes:

.. list-table:: Estimated WNS (ns) on release 2.2's routes, one change at a time
   :header-rows: 1

   * - Change
     - WNS
   * - none
     - -0.310
   * - the platform's 2 ohm per cut on Via1 to Via4
     - -0.29
   * - no capacitance factor at the slow corner
     - -0.13
   * - the fitted values below
     - +0.291
   * - extraction (sign-off)
     - +0.393

The via resistance is worth 0.02 ns, and the capacitance factor is applied
once on each side. Clocks are propagated on both sides, and the clock nets
are overestimated like the others (1.47 times), so launch and capture move
together and the worst paths lose 0.15 ns to 0.19 ns at launch and win most
of it back at capture. The global routes are not detoured in a way that
matters: the estimate of two-pin nets over 200 um is 1.02 times their
routes. The repair's buffering is the same on both sides, since the
databases differ only by the route stage's hold repair (37 buffers and 31
resized cells) and the fill.

Fix
---

``flow/global_route_rc.tcl`` gives the global-route stage per-layer values
fitted to the sign-off's extraction, on the estimate's own lengths by layer
and its own via count, by least squares over 39,695 signal nets weighted by
the inverse square root of their capacitance. A per-length value cannot
take out a per-pin stub, so the fit moves most of the stubs into a lower
Metal2 capacitance.

.. list-table:: Fitted nominal values (the corner factors of layer_rc.tcl apply)
   :header-rows: 1

   * - Layer
     - R (ohm/um)
     - C (fF/um)
     - Platform C (fF/um)
   * - Metal2
     - 0.976
     - 0.0675
     - 0.169
   * - Metal3
     - 0.773
     - 0.134
     - 0.183
   * - Metal4
     - 0.659
     - 0.121
     - 0.166
   * - Metal5
     - 0.574
     - 0.130
     - 0.0857
   * - Via1 to Via4
     - 11.7 per cut
     -
     -

``flow/global_route_setup.tcl`` sources the file when
``GLOBAL_ROUTE_FITTED_RC`` is 1. The base configuration leaves it unset,
and later stages load the platform's values again, so detailed routing,
extraction and the routed hold repair are unchanged.

Runs
----

The released ``4_cts.odb`` was copied to a scratch folder and the stock
flow run from the global-route stage to the final report, once as it is
(grt-fit-off) and once with ``GLOBAL_ROUTE_FITTED_RC=1`` (grt-fit-on). The
run without the variable gave ``5_1_grt.odb``, ``6_final.def``,
``6_final.v`` and ``6_finish.rpt`` equal to the release's. The routed
layouts were extracted as the sign-off extracts and timed as above.

.. list-table:: Release 2.2 against the stage with fitted values
   :header-rows: 1

   * - Figure
     - grt-fit-off (= release 2.2)
     - grt-fit-on
   * - endpoints failing setup before repair at global route
     - 112 (WNS -0.405 ns)
     - 0 (WNS +0.164 ns)
   * - cells resized by the setup repair at global route
     - 3,272
     - 0
   * - first design-rule repair at global route (resized, buffers)
     - 898, 300
     - 186, 127
   * - hold buffers at global route, after routing
     - 92, 37
     - 119, 17
   * - stage report at global route, slow setup (flow constraints)
     - -0.310 ns
     - +0.164 ns
   * - route stage on its extraction, slow setup
     - +0.151 ns
     - +0.156 ns
   * - design area
     - 1,174,646 um2
     - 1,165,658 um2
   * - power in the final report, slow / fast corner
     - 192 / 281 mW
     - 188 / 274 mW
   * - routability check at global route
     - 107%
     - 108%, one gcell edge short
   * - first route, tracks over after the fourth extra round
     - 4 (none after the fifth)
     - 4 (none after the fifth)
   * - detailed routing violations, antennas
     - 0, 0
     - 0, 0
   * - func 150 MHz slow setup / fast hold, extracted
     - +0.393 / +0.086 ns
     - +0.416 / +0.088 ns
   * - capture 150 MHz slow setup, extracted
     - +0.158 ns
     - +0.162 ns
   * - func 137.5 MHz slow setup, extracted
     - +0.999 ns
     - +1.022 ns

With fitted values the setup repair at global route has nothing to do, the
cell area is 8,988 um2 smaller, and every extracted slack that was timed is
the same or better. The router weights nets by slack, so the routes of
grt-fit-on differ from the release's.

.. code-block:: none

   grt-fit-on: estimate WNS +0.188 ns, extracted WNS +0.416 ns
   difference over 8020 endpoints: mean +0.001, median +0.002, stdev 0.067,
   5% -0.092, 95% +0.099 ns
   10 worst endpoints by extraction: from -0.026 to +0.248 ns

The estimate is still about 0.1 ns pessimistic on the worst paths, and
0.25 ns on ``u_chan_a.a_s1_prod[0][28]``, which is its worst endpoint
(+0.188 ns against +0.436 ns). That part is the stubs of the short nets,
which per-layer values can only average out.

Not run
-------

* The sign-off itself was not run on grt-fit-on. Its extraction was
  reproduced and timed in the functional and capture modes at 150 MHz and
  the functional mode at 137.5 MHz, at the slow and fast corners only.
  Shift mode, the typical corner, power, drop, DRC, LVS and the electrical
  checks are unchecked, so the power figures above are the flow's, not the
  sign-off's.
* The project's own timing of the released layout reads fast-corner hold at +0.086 ns
  where the sign-off reads +0.084 ns.
* The values were fitted on release 2.2's layout. The derivative (below) is
  the only other netlist and outline they were tried on; they should be
  fitted again if the kit's rules, the gcell size or the routing layers
  change.
* The routability check lost one percent and one gcell edge, as grt22-td
  did. The margin is still about one track.
* The layout tool can also estimate from the extraction rules file. On
  release 2.2's routes that read +0.37 ns, but it applies no corner factor
  (its slow and fast capacitances are equal) and is not an OpenROAD
  command, so the flow does not use it.

On the derivative
-----------------

The six-memory derivative (level ``sar_checker_m6``, 7.272 ns) was built
twice from the same tree, with the platform's values at global route (run
m6-trial-a) and with the fitted ones (run m6-trial-c, which the level now
sets with ``GLOBAL_ROUTE_FITTED_RC = 1``). Both ran the repair at global
route; the sign-off command then judged each layout in full.

.. list-table::
   :header-rows: 1

   * - figure
     - platform values (m6-trial-a)
     - fitted values (m6-trial-c)
   * - setup at global route, after its repair (``5_1_grt_timing.rpt``)
     - -0.245 ns, TNS -1.230 ns
     - +0.186 ns
   * - endpoints failing before the repair at global route
     - 113
     - 0
   * - cells resized by that repair
     - 4,251 (3,095 up)
     - 0
   * - design area after the stage
     - 1,060,066 um2
     - 1,054,133 um2
   * - sign-off setup, slow corner
     - +0.179 ns
     - +0.177 ns
   * - sign-off hold, fast corner
     - +0.096 ns
     - +0.097 ns
   * - sign-off cell area
     - 558,070 um2
     - 552,129 um2
   * - sign-off power on the workload
     - 19.428 mW
     - 19.288 mW

The estimate read 0.42 ns under extraction before and 0.01 ns over it
after; the repair that the pessimistic estimate drove cost 5,940 um2 and
0.14 mW for 0.002 ns of sign-off slack. Both trials have the placement
density of 0.60 and were built before the derivative's word flags and
memory leads; the release's own figures are in ``runs/release_3.0.rst``.

On the released derivative (run grt-correlation-m6-3.0, functional mode at
7.272 ns) the estimate with fitted values reads +0.132 ns, as the stage's
report does, against +0.120 ns extracted. The difference over 7,444
endpoints has a mean of +0.018 ns, a median of +0.006 ns and a stdev of
0.056 ns, and the 30 worst endpoints by extraction (the 512x64 memory's
read path into ``u_mat_a.dout_q``) are estimated 0.008 ns to 0.017 ns
optimistic. The 85 endpoints estimated more than 0.1 ns optimistic have at
least 2.14 ns of extracted slack. With the platform's values on the same
routes the estimate reads -0.362 ns (60 endpoints failing).


Revision 2.3
------------

Revision 2.3 of ``sar_checker`` gives the stage's estimate the fitted
values (``GLOBAL_ROUTE_FITTED_RC = 1``), which were fitted on revision 2.2's
own layout. Its grid keeps every rail via stack and its placement is
looser, so the values were checked again on its own layout rather than
fitted anew (run rebuild-2.3, ``make grt-correlation GRADE=150``,
functional mode at 6.666 ns):

.. list-table::
   :header-rows: 1

   * - 
     - Revision 2.2, platform values
     - Revision 2.3, fitted values
   * - estimate, worst slack
     - -0.310 ns (21 endpoints failing)
     - +0.030 ns (none failing)
   * - extraction, worst slack
     - +0.393 ns
     - +0.176 ns
   * - difference, mean and median
     - +0.134 ns, +0.053 ns
     - +0.003 ns, +0.002 ns
   * - difference, stdev, 5% and 95%
     - 0.188 ns, -0.024 ns, +0.574 ns
     - 0.063 ns, -0.084 ns, +0.104 ns
   * - endpoints
     - 8,020
     - 8,058
   * - 30 worst by extraction
     - estimated +0.432 to +0.729 ns pessimistic
     - -0.050 to +0.155 ns, mean +0.067 ns pessimistic

On revision 2.3 the 30 worst endpoints are the Hermitian unit's
``h_s1_second[1]`` and ``h_s1_first`` stages and channel B's ``b_s1``
stage. The 27 endpoints estimated more than 0.3 ns optimistic and the 299
between 0.1 and 0.3 ns all have ample extracted slack, so the estimate
drives no repair that sign-off would not ask for. The bins of the
difference are 27 / 299 / 7,303 / 429 / 0 / 0 / 0 from below -0.3 ns to
+0.7 ns and over, in the order of the table above.

With the fitted values the repair at global route finds no setup to
repair. It still repairs design rules and hold on the estimate and sizes
cells down where slack allows. Whether it is still needed was judged with
a run that skips it (r23-norepair, the same tree, ``SKIP_INCREMENTAL_REPAIR
= 1``; the power recovery and the stage's last design-rule repair kept),
timed by the sign-off's ``slack`` and ``power`` at 150 MHz:

.. list-table::
   :header-rows: 1

   * - 
     - With the repair (rebuild-2.3)
     - Without it (r23-norepair)
   * - setup, slow corner
     - +0.160 ns
     - +0.110 ns
   * - hold, fast corner
     - +0.072 ns
     - +0.084 ns
   * - cell area
     - 587,320 um2
     - 585,236 um2
   * - power on the workload
     - 19.25 mW
     - 19.249 mW
   * - global route
     - 0 on every route
     - 0 on every route

The repair is kept: without it the setup slack at 150 MHz is 0.05 ns
smaller for 2,100 um2 less cell area and the same power. Where the two
runs part was not traced path by path.

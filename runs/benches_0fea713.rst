Benches with the core reset at its minimum (benches-0fea713)
============================================================

The simulations of both levels, run again with the benches of commit
0fea713, in which the testbench and the four-state bench apply ``rst_n`` at
its minimum low time of 6 ``clk`` cycles (``s_axi_aresetn`` at 4) and the
testbench requires the vector at a spacing of ``MAX_SPACING`` + 1 to be
taken. The RTL, constraints, flow and layouts are those of release 2.4; no
layout was built.

Inputs
------

- A clone of commit 0fea713 in a new folder. Its build folder held copies
  of run release-2.4's synthesis results, memory views and flow work
  folders of both levels. ``make views-check`` on it: 18 of 18 files equal
  ``eco/release_2.4.sha256`` (``sar_checker``) and 16 of 16 equal
  ``eco/release_3.1_m6.sha256`` (``sar_checker_m6``), so the netlists
  simulated are the released ones.
- ``signoff run signoff/NAME.toml --only
  design,bench,coverage,mutants,gatesim,faults`` for ``sar_checker_150``,
  ``sar_checker`` and ``sar_checker_m6``, each with its own ``--out``
  folder; the first two side by side with the derivative's and with CI,
  then ``sar_checker_150`` alone. ``lock`` was run in the checkout
  (``signoff lock``: 0 of 26 locked files missing or changed).
- ``make xprop-check`` and ``make fault-bench`` for each level on the same
  folder.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Check
     - ``sar_checker_150`` (6.666 ns)
     - ``sar_checker`` (7.272 ns)
     - ``sar_checker_m6`` (7.272 ns)
   * - sign-off ``design``
     - pass, 14 of 14
     - pass, 14 of 14
     - pass, 14 of 14
   * - sign-off ``bench`` (12 runs on the RTL)
     - pass, 15 of 15 items, 74 s; ksps 250, vector cycles 512, trip
       latency 8
     - pass, 15 of 15, 208 s; the same figures
     - pass, 15 of 15, 254 s; the same figures
   * - sign-off ``coverage``
     - lines 99.3% (898 of 904), branches 99.1% (332 of 335)
     - the same
     - lines 99.3% (903 of 909), branches 99.1% (324 of 327)
   * - sign-off ``mutants``
     - 28 of 30, control 20 of 20
     - 28 of 30, control 20 of 20
     - 29 of 30, control 20 of 20
   * - sign-off ``gatesim`` (12 runs on the synthesized and the final
       netlist, from three random register states and all ones)
     - pass, 24 of 24, 265 s
     - pass, 24 of 24, 552 s
     - pass, 24 of 24, 547 s
   * - sign-off ``faults``
     - pass, 11 of 11 (one more is planted only at a release)
     - pass, 11 of 11
     - pass, 12 of 12
   * - ``make xprop-check`` (RTL and final netlist, both phases)
     - the same netlist as ``sar_checker``
     - ``rtl_0``, ``rtl_1``, ``netlist_0``, ``netlist_1`` pass; 1,600
       cycles watched after resets of 6 (``rst_n``) and 4
       (``s_axi_aresetn``) cycles
     - the same four runs pass
   * - ``make fault-bench``
     - the same RTL as ``sar_checker``
     - BENCH PASS, 27,011 checks
     - BENCH PASS, 27,411 checks

The surviving mutants are those of release 2.4: in ``sar_checker`` bit 2
of the host-read target select stuck at 1 (``rtl/mem_access.sv:115``) and
the inverted clock at input slot 1's gate (``rtl/clock_gate.sv:9``); in the
derivative the inverted clock alone. The figures that ``runs/signoff.csv``
records for the bench (ksps 250, vector cycles 512, trip latency 8) are
unchanged, so its rows stand.

The fault ``trip_driver_open`` of the sign-off's ``faults`` check made
``xprop-check`` fail with the new four-state bench (``netlist_0: FAIL``) on
both levels.

CI (ci-0fea713)
---------------

``.ci/run`` on a clone of 0fea713 with an empty ``HOME`` (``make test``,
both levels: lock, design, bench, coverage and mutants, the fault bench,
the clear bench with its failing run on a 256-word clear, the flow to
placement with its checks and equivalence, and ``--early`` of each
configuration): exit 0 in 21 min 13 s, run beside the sign-off runs above.
The lock check is not applicable in a clone outside the project's folder.

Not run
-------

- No layout was built and no whole sign-off run was made; the layout
  checks, timing and power of release 2.4 stand as run release-2.4 judged
  them (``runs/release_2.4.rst``).
- No pulse of ``rst_n`` shorter than its minimum (4 or 5 cycles) was
  simulated.

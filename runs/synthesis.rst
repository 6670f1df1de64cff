Synthesis and the planned size
==============================

The planned size was 31,000 placed cells at LANES = 4. Synthesis ran on the
full RTL at the slow corner with registers kept (the RTL copies registers on
purpose) and the LEF for wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - LANES
     - Cells
     - Logic cells
     - Flip-flops
     - Cell area (um2)
     - With scan (um2)
   * - synth-first
     - working tree before 5d0cc23
     - 4
     - 31,914
     - 28,135
     - 3,024
     - 427,824
     - 472,051
   * - synth-5830e6d-l4
     - 5830e6d
     - 4
     - 29,439
     - 26,304
     - 3,390
     - 418,921
     - 468,614
   * - synth-5830e6d-l2
     - 5830e6d
     - 2
     - 23,424
     - 20,944
     - 3,354
     - 357,584
     - 406,479
   * - synth-4c1d65a
     - 4c1d65a
     - 4
     - 29,594
     - 26,459
     - 3,504
     -
     -

Logic cells leave out buffers, inverters and ties. The fanout fixes of
5830e6d replaced register enables by clock gates (27 to 47 gates), which
removed about 2,200 cells.

The count at LANES = 4 lies within 5% of the planned 31,000, so LANES stays
at 4: only 4 lanes finish a vector in 512 cycles (R2). The placed design of
4c1d65a holds about 35,000 instances, the repair buffers, the tie cells of
the macros' unused pins and the hold cells included. The specification now
gives these counted figures in place of the planned size. The cell area is
smaller than the plan's 0.6 mm2, which moved the floorplan (see
floorplan.rst in this folder).

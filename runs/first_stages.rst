First stages of both channels
=============================

The first stage of each channel starts at a capture register in a north
channel and crosses the gap into the band before its multiplies.

Failing paths
-------------

- place-410826e (placement, ideal clocks): b_s1 at -0.591 ns. The capture
  register ``u_eig_b0.dout_q[22]`` (sdfrbpq_1) drove 0.133 pF at 0.84 ns of
  slew and the word multiplexer after it 0.118 pF, 1.85 ns before the first
  product bit.
- signoff-e148da8 (routed, extracted): setup/func/slow_1p08V_125C -0.2405
  ns, ``u_eig_b0.dout_q[13]`` to ``u_chan_b.b_s1_re[22]``, 24 of 7689
  endpoints.
- The next placement of the same logic moved the miss to a_s1: -0.464 ns
  from ``u_mat_a0.dout_q[50]`` to ``u_chan_a.a_s1_sum[1][28]``.

Fix (4c1d65a)
-------------

The wires cannot shrink, so the logic after them did. Channel B's first
stage now sums each component's two products on their own, and the second
stage adds the components into the projection. Channel A's first stage keeps
the four lane products, and the second stage sums them into the
accumulator. Latency, function and the testbench results are unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - place-410826e slack (ns)
     - place-4c1d65a slack (ns)
     - place-4c1d65a fill
   * - a_s1
     - +0.440
     - +0.455
     - 90.7%
   * - a_s2
     - +0.758
     - +0.468
     - 90.5%
   * - b_s1
     - -0.591
     - +0.394
     - 91.6%
   * - b_s2
     - +1.112
     - +0.603
     - 88.7%

Every arithmetic stage stays above 55% of the period (83.0% to 91.6% on
placed timing). The router's own final report of 4c1d65a gives +0.286 ns
at the slow corner.

Placement after the scan restitch (ed9bba1, e89b580)
----------------------------------------------------

Restitching the chains so that none changes clock moved the placement, and
b_s1 placed at -1.194 ns (place-ed9bba1): the capture registers of
``u_eig_b0`` again drove the wires out of the north-east channel unbuffered,
since only the timing repair after the tree buffers them. The layout's own
constraints now bound the slew of every data net at 0.5 ns, so that the
repair at placement buffers those wires. place-e89b580 gives b_s1 +0.459 ns
and every stage positive (a_s1 +0.556 ns). The sign-off modes keep the
specification's constraints and set no such bound.

The full sign-off of e89b580 then failed one item, with every other check
passing: ``electrical`` port_buffers, "1 ports meet logic with no buffer or
pad between: dm_valid". Timing repair had split the port's fanout and left
the input-capture clock gate (``u_input.u_beat_gate``) on the port itself.
With no time left in the session for another layout, the stitch and the
layout constraints went back to those of 4c1d65a (fef1fb2), whose layout
signed off. The chains of that layout cross between ``clk`` and ``axi_clk``
without lockup latches, which stays open, and the restitch with a port
buffer kept on ``dm_valid`` is the next attempt.

The chains were restitched after global placement in 88ae333, with every
port net held whole through repair, and the first stages no longer move with
the stitch (``runs/closure_88ae333.rst``).

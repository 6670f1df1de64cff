SAR cross-checker
=================

``sar_checker`` is the dual-channel local-SAR cross-checker of the
Tomahawk-SCC parallel-transmit safety chip. It is one flat level on IHP
SG13G2, closed at 137.5 MHz at the slow corner.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   floorplan
   verification
   integration

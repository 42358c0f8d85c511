.. ==========================================================================
.. index.rst : contents of the ring interconnect documents
.. ==========================================================================

==========================
Coherent ring interconnect
==========================

The coherent ring interconnect joins eight agents of the SoC over a snoop
ring and a data ring. These documents specify it and its implementation.

.. toctree::
   :maxdepth: 1

   spec
   interface
   floorplan
   clocking
   design_review
   constraints
   models
   checks
   integration

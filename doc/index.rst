Chittoor-TCU
============

Chittoor-TCU is the DMA memory-tag check unit of the SoC, built in ASAP7 for
1.1 GHz at the slow corner.

.. toctree::
   :maxdepth: 2

   specification
   interface
   partitions
   design_review
   integration

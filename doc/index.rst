Copy engine
===========

The copy engine is a four-link bulk copy block for the scale-up fabric, hardened in ASAP7.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review

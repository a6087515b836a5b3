Pitohui-ROB
===========

Pitohui-ROB is the hit reorder buffer and trigger matcher of a hybrid pixel
readout chip, built in ASAP7 for a 920 MHz core clock.

.. toctree::
   :maxdepth: 2

   specification
   interface
   hit_store
   design_review
   integration

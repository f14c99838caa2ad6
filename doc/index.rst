Anticosti-MCB
=============

.. toctree::
   :maxdepth: 2

   specification
   interface
   pads
   integration
   design_review
   late_change
   signoff_scripts
   gds_finishing

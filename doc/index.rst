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
   release_notes
   signoff_scripts
   gds_finishing

Anticosti-MCB
=============

.. toctree::
   :maxdepth: 2

   specification
   interface
   pads
   design_review
   signoff_scripts
   gds_finishing

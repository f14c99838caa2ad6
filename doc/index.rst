Anticosti-MCB
=============

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review

Stowage-DFE
===========

.. toctree::
   :maxdepth: 2

   plan
   interface
   test_plan
   design_review

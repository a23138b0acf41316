Stowage-DFE
===========

.. toctree::
   :maxdepth: 2

   plan
   interface
   test_plan
   integration
   design_review

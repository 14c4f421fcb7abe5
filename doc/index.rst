Silverfish-DFI
==============

.. toctree::
   :maxdepth: 2

   specification
   interface
   fixed_point
   bench_data
   integration
   design_review

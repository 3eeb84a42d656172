Meagre-WOT
==========

.. toctree::
   :maxdepth: 2

   spec
   interface
   microarchitecture
   core
   port
   merge_cfg
   models
   integration
   design_review

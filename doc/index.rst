warp_issue
==========

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   verification
   model
   design_review

zlarin-sxt
==========

.. toctree::
   :maxdepth: 2

   plan
   interface
   rebank
   integration
   verification
   design_review

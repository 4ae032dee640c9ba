Aplite-HSE
==========

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   models
   verification
   release

hagfish_home
============

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   protocol_models
   design_review

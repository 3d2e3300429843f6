Malchow-RF
==========

Malchow-RF is the error-protected register file of one GPU shader core.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review

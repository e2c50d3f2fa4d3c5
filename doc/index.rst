ORCAS-DRE
=========

ORCAS-DRE is a slice of a decode accelerator that keeps the delta-rule state
of four attention heads in SRAM and updates it once for every token.

.. toctree::
   :maxdepth: 2

   plan
   interface
   arithmetic
   integration
   verification
   design_review
   release

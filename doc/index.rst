Rosefish-CRE
============

Rosefish-CRE is the reproducible allreduce accumulator of the NIC, an ASAP7 block at 1.1 GHz that sums FP64 contributions exactly and in any order.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
   release

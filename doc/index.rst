Waterbuck-ACP
=============

Waterbuck-ACP is the batched acknowledgment and completion processor of an
RDMA NIC, built in ASAP7 for 800 MHz as four hardened slices around a shared
top.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   ir
   design_review
   models

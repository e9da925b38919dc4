imola-cqs
=========

imola-cqs is the NVMe-oF target completion and response scheduler of the RDMA
storage NIC, built on ASAP7 with the metal stack cut to M7.

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   register_port
   models
   verification
   integration
   design_review

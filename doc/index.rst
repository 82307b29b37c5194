Greeneye-TME
============

Greeneye-TME is the receive tag-matching engine of a 400 Gb/s HPC NIC, built in ASAP7 at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   bank
   delivery
   design_review
   integration
   pins

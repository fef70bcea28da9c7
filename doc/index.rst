Loggia-MDI
==========

Loggia-MDI receives UDP multicast market data from the four ports of a quad 25G MAC,
keeps the first copy of each packet of two redundant A/B feed pairs, filters the
messages by instrument, and writes each accepted message as one 64-byte line into a
receive ring in the L2 of the pinned core. It is a flat ASAP7 block at 1.0625 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol_models
   design_review
   integration
   releases

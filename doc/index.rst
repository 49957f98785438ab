Akeley-RSL
==========

Akeley-RSL is the remote-store landing unit of the training accelerator. It takes stores from four links, checks them
against per-port segment tables, merges them into 64-byte lines, writes the lines onto eight bank channels and counts
the acknowledged writes of each synchronization group.

.. toctree::
   :maxdepth: 2

   interface
   plan
   integration
   design_review

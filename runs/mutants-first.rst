Mutants: first draw
===================

Run M1 drew 30 mutants over all modules and 20 in control logic at commit b505bad, with all twelve bench runs passing
unmutated. Both bars were met (663 s on 8 cores). Nine survived; each needs a sharper test:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Why the bench misses it
   * - 12, ``rsl_ahb.sv:59`` ``early_held`` stuck at 0
     - an access in the first cycle after a fabric reset
     - no run places an access in exactly that cycle
   * - 19, ``rsl_rst_sync.sv:9`` stage 1 stuck at 1 (u_port3 receive)
     - the receive reset leaves a cycle early
     - no output shows one cycle of reset length
   * - 25, ``rsl_wcb.sv:221`` ``group_as_piece`` stuck at 0
     - a piece that follows one of the same line and group in stage 2 no longer merges
     - merging is allowed, not required, so only line counts would show it
   * - 90, 92, 95, ``rsl_wcb.sv:326`` ``entry_free`` bits in the wait clearing
     - an entry waits on a freed entry of its line address for too long or too short a time
     - few runs hold three or more entries of one line address through entries 2, 3 and 12
   * - 102, ``rsl_wcb.sv:197`` idle close at every idle cycle
     - lines leave at once instead of after 16 idle cycles
     - legal line writes, more of them
   * - 103, ``rsl_cmpl_bank.sv:152`` ``clearing`` stuck at 1 in the issue of a record
     - see the bank's issue rule
     - not analysed yet
   * - 104, ``rsl_wcb.sv:196`` full-line close stuck at 0
     - a complete line waits for the idle or room rule
     - legal, only slower

The specification states when a line leaves, so the bench can check that a complete line and a line of pieces inside
16 idle cycles leave as one line write each in a quiet block; those checks would catch 25, 102 and 104.

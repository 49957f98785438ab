Top on P20: ntf_ready into the counters' queue rows
===================================================

Runs T34, S29, S30, T35 and S31. T34 is the top laid out by HEAD's flow on the partition P20 (RTL 5da7817); T35 is
a trial on the same partition with one RTL change of the counters, kept out of the design.

T34
---

The flow's gate reads setup -19.0 ps at ``u_cmpl.g_bank[4].u_bank.queue_row[8]``, and sign-off's slack check (run
S29, ``--only slack``) reads -19.2 ps at SS in full and half mode over 15 endpoints (-139.4 ps in all), every one
``ntf_ready`` into a counter bank's notification queue; hold is met by 2.1 ps, the least at the same queue rows at FF
(+4.9 ps). Flat timing (run O8) reads -21.0 ps at the same ends. The worst path (full mode, SS):

.. code-block:: text

   input external delay 305 ps after u_wch4.g_slice[7].g_slot[1].data[14]/CLK, clocked at 546.9 ps (late)
   ntf_ready -> input535 -> u_cmpl._24427_ (OR2, the output register's load) -> hold39367 -> rebuffer20115
     -> NAND2 -> AND2 -> AO21 -> INV -> OR2 -> AND3 -> INV -> OA332 -> INV
     -> u_cmpl.g_bank[5].u_bank.queue_row[6]/D at 1119.7 ps
   capture clock 472.8 ps after the edge (early), uncertainty 20.3 ps, setup 29.9 ps: slack -19.2 ps

About 268 ps of logic follow the 305 ps budget. The budget's reference register, near the core clock's mean arrival,
is clocked 74 ps after the queue row at SS with the late and early derates on both whole clock paths, which an input
delay on a reference pin gets no reconvergence credit for. The pop of the queue (the output register's load, late
with ``ntf_ready``) enters the queue's slot logic early, so most of the queue's next-state logic waits for it. The
flow's timing ECO could not reach these ends (its routed repair left 13 of them short). The class is the one that
T26 missed and that the tree setting of trial CT3 closed on T27 to T33 (record "Top clock tree: the leaves' slew"); T34's tree leaves
the counters early again.

T34's whole run, S30, was stopped by the machine's out-of-memory killer after 9 minutes, while the partition's bench
checks, the project's idle-power run and the trial T35's flow shared the machine: it had passed lock, size, design,
structure, placement, grid, crossings and equiv. No whole top run has been made on T34.

T35 (trial)
-----------

``runs/trials/T35-notify-queue-pop-last.diff`` forms the queue's next rows and valid bits for both outcomes of the pop
and lets the pop choose last, as the write channels do for ``wch_ready``. eqcheck proved T34's routed netlist,
synthesized from the RTL before the change, equal to the changed RTL (5,007 outputs, 19,085 registers, scan held off),
and the sign-off bench's twelve runs passed on it.

The flow on P20 with the change gave T35 (DEF md5 ``86ab98cb``). Its routing step ended at setup +2.5 ps, and the
timing ECO's routed repair brought the queue rows to +5.5 ps in its own reading. But sign-off's slack check (run S31,
``--only slack``) reads setup -237.3 ps at SS over 110 endpoints, from ``u_wch3.order`` into the slot registers of
``u_wch3``, and shift-mode hold -3.5 ps at SS and -2.1 ps at FF at ``u_port3/ln_data[308]`` into ``u_wch7``. The
worst path carries four hold cells (HB4xp67, HB4xp67, HB1xp67, HB3xp67, about 360 ps) ahead of the slot register's
data pin, on a full-mode setup path. The timing ECO's shift-mode hold pass inserted 268 hold buffers, and the next
report of the same session read setup -253.9 ps on parasitics that lacked the changed nets (197 loads not joined to
their drivers); the pass keeps hold cells off nets with less than 60 ps of setup slack, and these nets were not kept.
Why the pass saw them with more than 60 ps was not read further.

T35 is not taken: the change is not in the design, and HEAD builds T34. The next layout on P20 needs the shift-mode
hold pass kept off the channels' select and slot data paths, and then a closed top, before the change is judged again.

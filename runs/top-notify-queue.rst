Top on P20: ntf_ready into the counters' queue rows
===================================================

Runs T34 to T36 and S29 to S37. T34 is the top laid out on the partition P20 from the RTL of 5da7817. T35 is a
trial on the same partition with one RTL change of the counters. T36, which HEAD builds, has that change (4053b26)
and the flow of fa379df and fec239f.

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

T35 was not taken as it stood. The change went into the design at 4053b26, once the shift-mode passes no longer
left their cells on short setup paths (T36 below).

T36
---

Why the pass saw those nets with more than 60 ps: it judges setup once, in mode all, before it repairs, and then
repairs in shift mode, where setup has the scan period to spare. One net can so take several cells in a row. On T34
the timing ECO's pass put 159 cells on paths of mode all for three ends at +2.4 ps, which it did not raise, and took
setup from -7.4 ps to -22.2 ps, which is most of T34's miss.

fa379df makes each shift-mode pass of the top take out its new cells on paths that it leaves with less than 15 ps of
setup slack in mode all (``SHIFT_HOLD_SETUP_KEEP``), worst first. Trials on T35's routed database and on the flow
from the placement:

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - T36a, S34
     - T35's routed database, the timing ECO with the withdrawal alone
     - the ECO's pass took 97 of its 268 cells out again; sign-off setup +7.2 ps, shift-mode hold -4.8 ps at SS
       over 4 ends, ``u_port3/ln_data[308]`` into ``u_wch7.g_slice[4]``'s slot registers, whose setup slack in
       operation is 6 to 44 ps
   * - T36b
     - the flow from the placement with the withdrawal at every pass, and each clock buffer padded by 6 sites
     - setup -46.1 ps after the global-route step's repairs and -6.0 ps after the timing ECO; not taken
   * - T36
     - the flow from the placement with the withdrawal at every pass (HEAD's flow)
     - setup +5.2 ps after the routing step and +5.3 ps after the timing ECO (the flow's readings); sign-off
       setup +6.1 ps and hold +2.0 ps (S35); IR drop 1.3819% VSS and 1.1446% VDD (S36); one pin's slew 326.5 ps
       against 320 ps (S36)

The first runs of T36 and T36b stopped in the routing step: the withdrawal read the parasitics again by extraction,
which fails while the pass's new cells are not routed (182 and 264 open nets). The routing step now judges the
cells on the timing that the repair left. Both runs were then made again from their global routes.

The clock-buffer padding of T36b was meant for the IR drop of T34, whose worst point on both rails was a cluster of
about thirty clock buffers at the top of the counters' west memory column (0.92 mW within 5 by 6 um). It cost
setup in the tree step's repair and was not taken. A static analysis of the project's own at global route (default
activity, slow corner; not sign-off's method) read the worst VSS drop at 7.23 mV on T34, 5.61 mV on T36b and
4.74 mV on T36, and sign-off read 1.3819% on T36 (S36), so no change of the grid or the placement was needed.

The four shift-mode ends of T36a lie on the line broadcast, where the scan clock reaches the channels' slot
registers about 260 ps after the partitions' scan pins and setup in operation leaves 6 to 44 ps. A step of the
timing ECO that put one buffer at each such end's pin, the slowest of BUFx2 R, L or SL that kept 15 ps of setup,
was tried on T36a: every buffer took more than that, so it buffered none, and it is not in the flow. On T36 the
withdrawal left the routing step at -1.4 ps of shift-mode hold in the flow's reading, and sign-off read hold +2.0 ps
in every mode (S35).

The slew miss is on test_mode's branch from a BUFx2 past ``u_port1`` to a buffer 80 um from it (``net5741``).
Sign-off's extraction gives that net about twice the resistance of the routed SPEF (5.1 against 2.5 kOhm summed over
its segments), so the flow read 156 ps where sign-off read 326.5 ps. T34's miss was the same branch to ``u_port2``.
fec239f's timing ECO puts a buffer half way to each load of the test and scan enable trees over 70 um from its
driver (56 on T36); sign-off holds both enables constant in every mode. The T36 that HEAD builds has these buffers
(DEF md5 ``d683084b``); S35 and S36 ran on the layout before them (``8f426edc``).

S37, the whole run on T36, passed every check but levels. Setup is met by 6.0 ps at SS, at the same queue rows,
and hold by 1.8 ps in shift mode at SS, at the line broadcast's ends of T36a; the slew, IR, DRC, LVS, bench,
coverage, mutants, gate-level simulation and the timing audits pass. levels fails because the partition's finish
step ran again when fa379df changed the routing step's script, and wrote P20's GDS with new time stamps, which no
partition run has judged; P20's DEF is unchanged (``e12c85b8``). The partition's whole run S38 on that GDS then ended with SIGNOFF PASS,
its figures within 2% of S28's, and the top's levels check passes after it (S39, ``--only levels``). A whole top
run after S38, which would count each partition with its own run's power and so needs ``--record``, was not made.

The mutants check passed with survivor 104 in the control set: ``queue_valid[1]`` stuck at 0 in the counters' new
queue logic, which only a bank with three or more queued notifications shows. The sign-off bench's counters run now
ends with a directed test that fills each bank's queue in turn (``+test=notify_queue`` alone; d508464, since the
configuration allows 12 runs). It fails on a copy of the RTL with that fault in bank 6 and passes on the RTL; no
mutants run has been made with it.

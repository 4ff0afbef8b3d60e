..
   ==========================================================================
   handoff_budgets.rst : port budget registers of the hand-off SDCs, H1 to H3
   ==========================================================================

=====================================================
Port Budget Registers of the Hand-off SDCs, H1 to H3
=====================================================

1 Cause
=======

Each port budget of the constraints counts from one register of its clock,
the one whose clock arrives nearest the mean at the corner timed.
The hand-off SDCs of run C9 were written by the router, whose budget helper
picked that register in its own session, on the partition's layout views
and without the partitions and memories in the mean.
The sign-off picks it in OpenROAD on its own extraction of the final DEF,
one corner a session, as the flat timing has done since release 1.3.
In C9's folders ``build/handoff`` and ``build/handoff_1150`` the router's
register differed from the sign-off's for 13 of the 18 references (a
level, a corner and a clock each); the two modes always agreed.

2 Fix
=====

``make handoff-views`` now runs ``scripts/flat_references.tcl`` in OpenROAD
for each level and corner, on ``6_final.rc.spef`` and, at the top, the
partition's sign-off views, and writes the registers to
``reports/<level>_<corner>.reference`` in the hand-off folder.
``flow/handoff_sdc.tcl`` reads the level's constraints through a copy whose
budget helper returns those registers, propagates the clocks as the helper
did, and writes the SDC as before.
``make handoff-check`` then runs ``scripts/handoff_references.py``, which
fails unless every budget of every SDC names the register of its level and
corner, the top's registers at slow and fast equal the flat timing's
(``6_final.<corner>.reference`` of the top's build), and each SDC's budgets
equal those of the sign-off's effective constraints of the same mode and
corner (``timing/<mode>/<corner>/effective.sdc``).
Apart from the references, each of the 24 SDCs of runs H1 and H2 is the
same line for line as C9's.

3 Runs
======

The runs were made on the commits that followed
``e604a42``, on C9's layouts
in the working build, with 8 threads.
Each base stage reported "up to date" except as noted in section 5.

.. table:: Runs

   ===  ===================================================  =====  =================================
   Run  Command                                              Time   Result
   ===  ===================================================  =====  =================================
   H1   ``make handoff-views HANDOFF=build/rec_handoff``     240 s  read-back of both levels and
                                                                    budget check, 0 failures
   H2   ``make grade-handoff``                               270 s  the same for the grade
        ``GRADE_HANDOFF=build/rec_handoff_1150``
   H3   ``make handoff-faults HANDOFF=build/rec_handoff``    19 s   4 of 4 bad folders fail
        ``HANDOFF_FAULT=build/rec_handoff_fault``
   ===  ===================================================  =====  =================================

The budget check of run H1 ends as follows; run H2's report is the same
with the grade's registers::

   PASS  ldpc_top_slow.reference: the flat timing's registers
   PASS  ldpc_top_fast.reference: the flat timing's registers
   PASS  ldpc_top_func_slow.sdc: budgets on the registers of ldpc_top_slow.reference
   PASS  ldpc_top_func_slow.sdc: budgets on the sign-off's registers (func SS)
   ...
   PASS  ldpc_part_shift_fast.sdc: budgets on the sign-off's registers (shift FF)
   handoff_references: 0 failures

The new bad folder of run H3 holds ``ldpc_top_func_slow.sdc`` with the
first ``clk`` budget moved to the fast corner's register.
The layout tool's read-back passes it, and the budget check fails it::

   caught  moved_reference: FAIL  ldpc_top_func_slow.sdc: budgets on the
       registers of ldpc_top_slow.reference: clk refers to
       u_loader.in_data[18]$_DFF_P_/CLK, u_port6.ctl_buf[0]$_SDFF_PP0_/CLK,
       expected u_loader.in_data[18]$_DFF_P_/CLK

4 Before and After
==================

The registers are given by instance, without the flop's cell suffix and
``/CLK``.
Both modes name the same register in every file, before and after.
The tables below give release 1.1's folder (top of ECO 1, partition of
release 1.0) and then the grade's.
After the change each register equals the sign-off's and, at slow and
fast, the flat timing's.

.. table:: Release 1.1, run C9 against run H1

   =========  =======  =======  =====================================  =====================================
   Level      Corner   Clock    C9 (router)                            H1 (sign-off's)
   =========  =======  =======  =====================================  =====================================
   ldpc_top   slow     clk      ``u_loader.in_data[9]``                ``u_loader.in_data[18]``
   ldpc_top   slow     reg_clk  ``u_regs.status[0]``                   ``u_regs.status[0]``
   ldpc_top   typical  clk      ``u_port3.load_data[41]``              ``u_exchange.parity_q[4][9]``
   ldpc_top   typical  reg_clk  ``u_regs.reg_rdata[22]``               ``u_regs.reg_rdata[22]``
   ldpc_top   fast     clk      ``u_port6.ctl_thresh[2]``              ``u_port6.ctl_buf[0]``
   ldpc_top   fast     reg_clk  ``u_regs.reg_rdata[22]``               ``u_regs.reg_rdata[22]``
   ldpc_part  slow     clk      ``u_post.g_slot[0].g_array[0]``        ``u_post.g_slot[1].g_array[0]``
                                ``.g_block[1].g_addr[4].post_q[2]``    ``.g_block[0].g_addr[17].post_q[5]``
   ldpc_part  typical  clk      ``u_post.g_slot[1].g_array[0]``        ``u_check.post_q[204]``
                                ``.g_block[2].g_addr[15].post_q[0]``
   ldpc_part  fast     clk      ``u_post.g_slot[1].g_array[1]``        ``u_post.g_slot[0].g_array[0]``
                                ``.g_block[0].g_addr[40].post_q[2]``   ``.g_block[0].g_addr[8].post_q[7]``
   =========  =======  =======  =====================================  =====================================

.. table:: The 1.15 GHz grade, run C9 against run H2

   =========  =======  =======  =====================================  =====================================
   Level      Corner   Clock    C9 (router)                            H2 (sign-off's)
   =========  =======  =======  =====================================  =====================================
   ldpc_top   slow     clk      ``u_port2.load_data[4]``               ``u_port2.load_data[1]``
   ldpc_top   slow     reg_clk  ``u_regs.status[13]``                  ``u_regs.reg_rdata[6]``
   ldpc_top   typical  clk      ``u_exchange.flag_q[0][13]``           ``u_port1.load_buf[0]``
   ldpc_top   typical  reg_clk  ``u_regs.status[83]``                  ``u_regs.status[83]``
   ldpc_top   fast     clk      ``u_exchange.parity_in[114]``          ``u_exchange.flag_in[116]``
   ldpc_top   fast     reg_clk  ``u_regs.status[83]``                  ``u_regs.status[83]``
   ldpc_part  slow     clk      ``u_post.g_slot[0].g_array[0]``        ``u_post.g_slot[1].g_array[1]``
                                ``.g_block[0].g_addr[1].post_q[5]``    ``.g_block[2].g_addr[12].post_q[1]``
   ldpc_part  typical  clk      ``u_post.g_slot[0].g_array[1]``        ``u_hd.g_block[0].hard_q[59]``
                                ``.g_block[3].g_addr[35].post_q[7]``
   ldpc_part  fast     clk      ``u_post.g_slot[0].g_array[1]``        ``u_post.g_slot[0].g_array[0]``
                                ``.g_block[1].g_addr[54].post_q[3]``   ``.g_block[3].g_addr[28].post_q[6]``
   =========  =======  =======  =====================================  =====================================

5 Not Checked
=============

* The change in each budget, that is the difference in clock arrival
  between the old and the new register, was not measured.
  The hand-off views were not timed against the PHY's side with either
  set of constraints.
* The flat timing has no typical corner, so at typical the SDCs are
  compared with the OpenROAD pick and the sign-off's constraints only.
* The sign-off folders that the check reads are those of run C9.
  A hand-off written from a layout that was not signed off fails the check
  on the sign-off's registers, or on a missing folder.
* A first attempt at run H1 was made with 4 threads.
  The stage stamps hash the command, thread count included, so the
  extraction of ECO 1's top ran again (12 s) and wrote the same parasitics
  under a new date line.
  C9's file, kept as ``build/handoff/ldpc_top_rcx_typical.spef``, and the
  stamp for 8 threads were put back, after which every stage of both
  grades reported "up to date", and runs H1 to H3 were made with 8 threads.
  The attempt gave the registers and verdicts of run H1.
  The extraction log of ECO 1's top is that of the attempt.
* Run H2 copied the sources of ECO 1 again into ``build/eco1_source``
  (0 s), whose stamp another working tree had last written with another
  testbench; every layout stage after it reported "up to date".

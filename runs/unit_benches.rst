..
   ------------------------------------------------------------------
   unit_benches.rst  Unit and core benches on 1.1 and the grade
   ------------------------------------------------------------------

=================================================
Run record: unit and core benches of each release
=================================================

1 Purpose
=========

The unit benches (``tb/unit``) and the core benches (``tb/core``) were
written for release 1.0 and ran only on its RTL at its core clock. The
core benches had no make target, and the bridge's write protection of
release 1.1 was tested only through the top-level bench. This run brings
both sets to release 1.1 and to the G12 grade, and adds a unit bench of
the protection.

2 What was added
================

The benches stay as they are and run on copies, patched as the following
table lists.

============================  ===============================================================
File                          Change
============================  ===============================================================
``eco/tb_benches.patch``      Release 1.1 copy: the bridge bench holds the new protection
                              input low, and the core bench expects ID 0x53494302 in its two
                              ID reads
``eco/tb_benches_g12.patch``  Grade copy, after the first: core_clk half period 0.416667 ns
                              in the bridge and sample-side benches and 417 units in the
                              core bench, so the simulated period is 0.834 ns
``tb_bridge_protection``      New unit bench of the 1.1 bridge, its checks taken from the
                              interface specification, sections 4.1 to 4.3 and 7.2, with
                              core_clk set by ``+core_half_ns``
============================  ===============================================================

The protection bench sends 600 random transfers, a quarter each of secure
and non-secure reads and writes, with one address in ten unmapped. Every
non-secure write must complete in the second access cycle with
apb_pslverr and zero data, and must neither reach the core nor change a
word. Every non-secure read must behave as the same secure read. The core
model compares each request with the oldest transfer that should reach
it, so a refused write that launches, or a request with stale address or
data, fails. The bench then places a non-secure write between two secure
accesses to one word back to back, in a core reset, in the first cycle
after a core reset ends, across an APB reset in each cycle of the
transfer, and in the first cycle after an APB reset ends (twice with the
core in reset too). That last write must complete exactly once.

3 Results
=========

``make benches benches-1.1 benches-g12 benches-bad`` was run at commit
b680c71 in the working build, and again by ``make ci`` in a fresh clone of
that commit, with the same results and messages. The results are listed
in the following table.

=========================  ============  ============  =================
Bench                      1.0           1.1           G12 (0.834 ns)
=========================  ============  ============  =================
tb_wrappers                pass          pass          pass
tb_canceller               pass          pass          pass
tb_sample_side             pass          pass          pass
tb_bridge                  pass          pass          pass
tb_bridge_protection       not run       pass          pass
tb_cordic                  pass          pass          pass
tb_cmac_lane               pass          pass          pass
tb_core, 5 cases, LANES 3  pass          pass          pass
tb_core rules, normalize   pass          pass          pass
Total                      13 of 13      14 of 14      14 of 14
=========================  ============  ============  =================

Each set takes about 40 s. A run passes only with exit status 0 and its
bench's own PASS line. The protection bench reports 521 core requests,
152 secure writes, 165 non-secure writes and 131 non-secure reads at both
periods, with the measured core_clk period of 0.942 ns and 0.834 ns.

4 Bad cases
===========

``make benches-bad`` runs the protection bench at 0.834 ns on copies of
the 1.1 bridge, each with one line changed, and the unpatched 1.0 benches
on the 1.1 RTL. Each must fail. The first message of each is listed in
the following table.

====================  ==========================================  ==============================================
Case                  Change                                      First message
====================  ==========================================  ==============================================
launch_unprotected    launch tests the core reset status alone    unexpected request: address 0x1f2 write 1
                                                                  data 0x4b99194c
refusal_missing       refusal tests the core reset status alone   transfer at 0x2c1 never completed
reads_refused         every non-secure access is refused          random: read of 0x237 (pprot[1] 1) gave
                                                                  0x00000000 pslverr 1, expected 0x00000000
                                                                  pslverr 0
unpatched benches     the 1.0 benches on the 1.1 RTL              tb_bridge: transfer never completed; tb_core
                                                                  (all 7 runs): ID at 000: 53494302, expected
                                                                  53494301
====================  ==========================================  ==============================================

5 Mutants that survive
======================

Three more single-line changes of the bridge pass the protection bench at
both periods, as they passed the top-level bench's protect run. The
request clock gate opens for a non-secure write too, or the acknowledge
or the refusal in the waiting state tests the core reset status alone.
Each changes the response only when apb_pprot[1] or apb_pwrite changes
within a transfer, because a transfer that launched was a secure one or a
read, and every transfer captures its request afresh. The interface
specification, section 4.3, leaves such a transfer undefined, so no bench
can expect an outcome for it. They stay listed in the README.

6 Not checked
=============

The unit and core benches run in the simulator only, not on a netlist.
The protection bench runs at one seed. tb_canceller, tb_wrappers,
tb_cordic and tb_cmac_lane have a single clock or clocks of their own, so
the grade's period does not change them, and they are run again only
because the copies are whole.

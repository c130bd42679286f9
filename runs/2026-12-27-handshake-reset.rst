Core reset during an APB access
===============================

Runs: ``tb/run_benches.sh top`` (Verilator, ``BENCH_JOBS=4``) on commit 9af912e and, for
the test alone, on the RTL of commit b05811b with the bench of commit 9af912e, in a
scratch worktree that is not kept. ``make mutants-top`` and ``make reset-x`` on commits
e14d397 and 9af912e. ``.ci/run`` in a fresh clone of commit 1c615f2 under ``env -i`` with
an empty home folder (22 min, both makes exit 0). No layout of this RTL had been built
when these runs were made.

Cause
-----

The interface specification (section Resets) lets an access that meets a core reset
either complete with the result it had before the reset or wait and be performed on the
reset state. The core side of the handshake did both. The core reset cleared the request
synchronizer and the acknowledge, so after the release the core took the request, which
the APB block had not yet dropped, as a new one and performed it again. The APB block
keeps its acknowledge synchronizer out of any reset, so it had already seen the first
acknowledge and completed with the first response. A write of ``SEED`` refused for
``CTRL.ENABLE`` then ended with ``apb_pslverr`` high while the second performance, on the
reset state with ``ENABLE`` 0, wrote the register. In the same window the second
performance rewrote ``response_rdata`` and ``response_error`` while ``finish`` took them
into ``prdata`` and ``pslverr``, which breaks the premise of the crossing waiver
(``qualified``, the response is held with the acknowledge) and of the SDC bound without a
hold check.

Fix
---

Commit e14d397. Both halves of the handshake take the APB reset, the core's half through
a new synchronizer on ``clk`` (``u_reset.u_handshake_sync``) and one more register, so
that its reset changes only on ``clk`` edges. The core reset leaves the request
synchronizer, the acknowledge and the response alone. While the core is in reset the
acknowledge can only fall, and no access is performed, so a request started in the reset
waits. The register file takes the core reset from the last register of the reset
pipeline (``regs_rst_n``, the pipeline's ``top_stage_n[1]``), not from the synchronizer's
asynchronous output, so that its registers and the access gate change on one edge and an
access is performed either wholly before the reset or after it. An access that the core
performed before the reset completes with that result, and a write is then lost in the
reset. The crossing waivers keep their schemes with reasons that name this, and the SDC
bound on ``apb_presetn`` covers the new synchronizer. An APB reset now needs ``clk``
running as well, which the interface specification and the integration notes state.

Test
----

``test_reset_refused`` in the top bench runs at the end of ``reset_apb_core``, because the
sign-off command takes twelve bench runs at most and all are used. It writes ``CTRL`` with
7, then writes ``SEED`` or ``DEST_COUNT`` (a value of 2 to 255) and holds ``rst_n`` low for
exactly four ``clk`` cycles, asserted from each ``clk`` cycle of the access to two past
the end of its handshake, at 0.1, 0.35, 0.6 and 0.85 of a cycle, and with each access
started at an ``apb_pclk`` edge at which ``clk`` is in one of its four quarters. A refused
write must leave the reset value and an accepted one the written value.

============================ ========================================== ====================
Run                          ``reset_apb_core``, seed 9                 Bench time
============================ ========================================== ====================
RTL of commit b05811b        BENCH FAIL at 32 cycles into the access:    3.6 s, stopped at
                             ``pslverr`` 1, but ``SEED`` reads           the first miss
                             0x1c554601, not its reset value
RTL of commit e14d397        BENCH PASS, 264 rounds: 226 kept their      5.8 s
                             refusal, 38 were performed after the reset
============================ ========================================== ====================

All twelve top runs pass (12.4 s together, 201,560 cycles, of which 105,565 in
``reset_apb_core``). ``make mutants-top`` passes on both commits (488 s and 507 s) with
the same two survivors as before, in ``shp_reset_stage`` and ``shp_batch_engine``.
``make reset-x`` passes. In a scratch copy in which the read-back checks printed instead
of failing, the RTL of commit b05811b missed in 7 of 268 rounds, all at 32 to 34 cycles
into the access, on ``SEED`` and ``DEST_COUNT``.

``signoff run signoff/shp_top.toml --only gatesim`` on the top's synthesized netlist of the
clean build of commit adbf722 passed all twelve runs from three random starts and from all
ones (115 s). Its final-netlist half could not run then, since the top was not yet routed,
so the check as a whole ended in error.

The crossing and equivalence groups passed on the placed top of that build, through a
scratch copy of ``signoff/shp_top.toml`` that named ``3_place.odb`` as the layout (7 of 7
crossing items with the new reset synchronizer, 6 of 6 equivalence items).

Not run: the response rewrite at the ``apb_pclk`` edge of ``finish`` is a timing case that
the zero-delay benches cannot show, and no bench shifts ``clk`` by fractions of a
picosecond against ``apb_pclk``. The APB reset side was run only through the existing
``reset_apb_pclk`` and ``reset_min``, which pass.

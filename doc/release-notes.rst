IORA-MLA release notes
======================

After 1.0
---------

Not tagged. The engine's RTL changed in three places that you can see at
its ports and registers (*IORA-MLA interface*, Input beats and
Registers):

* A head's query memory takes exactly 32 QUERY beats and one QSCALE beat
  of each query tile. A 33rd QUERY beat or a second QSCALE beat is
  dropped, and so is a query beat for a full memory whose release still
  waits for latent beats. Before, such a beat stopped the engine. A
  stream in the documented order behaves as before.
* STATUS gives ``busy`` with ``done`` and ``bist_done`` with
  ``bist_fail`` as the core held them in one cycle, so the read that
  first shows ``bist_done`` gives the run's ``bist_fail``. These bits now
  lag the core by up to five ``hclk`` cycles, two more than before.
* A head's query tile for a pair already sent whose missing beats would
  never arrive no longer stops the engine: the engine completes that
  query tile itself, with undefined results. This happens while a latent
  tile waits for a free latent buffer, or once the head has dropped a
  query beat in the job, as when a job's second query tile comes ahead of
  its first latent tile. Apply a core reset after such a stream, because
  late query beats can stay in the query memories.

The engine was laid out again from synthesis, with the heads' clock pins
on a trunk of their own along the spine (records *Engine: query tiles
last and the heads' clock trunk* and *Engine: query tiles ahead of their
latent tiles*). On the build of commit 15ad07f the head's sign-off run
ended in SIGNOFF PASS, and the engine's passed every check but the same
'tool:' DRC row as 1.0 and its levels check, which passed in a run of its
own after the head's. The heads' clock pins meet the plan's 310 ps and
25 ps on the flow's extraction (296.1 ps, 6.6 ps apart) but not on
sign-off's (320.8 ps, 27.1 ps apart), while the whole insertion and skew
hold. The documents also correct several statements of 1.0
that did not match the design (BIST element times, the skid buffer, the
pair command's timing, CONFIG forwarding) and state register read values
that were left open.

1.0
---

The first release of the latent-attention prefill engine: the engine
(``mla_engine``) with its eight hardened heads (``mla_head``, twelve SRAMs
each), from RTL to GDS in ASAP7 at 900 MHz, with the views that chip
integration needs.

What is delivered
~~~~~~~~~~~~~~~~~

* The RTL of both levels (``rtl/``), frozen at 16 lanes a head
  (``doc/plan.rst``, RTL freeze), and the bit-exact reference model
  (``model/``) with its tests.
* The self-checking testbench (``tb/``): twelve runs, the same at both
  levels, and a power-virus run outside them.
* The constraints of the functional, shift and BIST modes
  (``constraints/``), the flow settings and hook scripts of both levels
  (``flow/``), and the synthesis set-up (``tools/``).
* ``make handoff``: GDS (the engine's with the heads merged), LEF, Liberty
  at SS, TT and FF, each written in a session of its own, the final
  netlists with scan, SPEF, DEF, a stand-alone SDC for each mode, the scan
  chain lists and the engine's bump map, with a manifest
  (``doc/integration.rst``, Hand-off).
* The sign-off configuration of both levels (``signoff/``), whose checks
  the installed ``signoff`` command makes, and the project's own checks
  (``signoff/scripts/``): flat timing over both levels, Vt mix, scan
  shift, four-state reset, BIST on the final netlists, the engine's grid
  drop and the DRC markers on the memories' supply pins.
* IR maps of both levels and rails on the power-virus run, with the drops
  of both levels added up (``runs/ir-virus.rst``, ``doc/power.rst``), and
  pictures of each level (``runs/pictures.rst``).

Sign-off
~~~~~~~~

Release 1.0 is commit 4f516de, tagged v1.0. From a clean clone at that
commit with an empty build folder, ``make signoff NUM_CORES=8
SIGNOFF_ARGS="-j 12 --release"`` rebuilt both levels (8.5 minutes), ran
both levels' sign-off with the release bars and then the project's
checks, in 111 minutes (record *Release runs*, section *Release procedure
at 4f516de*):

* the head's release run ended in SIGNOFF PASS, every check included:
  setup +24.7 ps at SS, hold +20.2 ps at FF, 99.04 mW on the power-virus
  run, static IR drop 0.534% against 1.0%;
* the engine's release run, after the head's, ended in SIGNOFF FAIL on
  the 'tool:' DRC row alone, which a release fails by rule (29 checks
  passed, levels and record included): setup +52.8 ps, hold +19.1 ps,
  804.7 mW, IR drop 1.238% against 1.4%, mutants 26 of 30 by the design's
  own bench. Without the release bars the same run ends in SIGNOFF OPEN
  (runs at commit 3ce5cf3, same inputs and figures);
* the project's checks passed on the same build: flat timing over both
  levels (setup +20.1 ps at SS, hold +19.4 ps at FF, insertion 491.4 ps
  against 590 ps, skew 47.7 ps against 100 ps), Vt mix, scan shift,
  four-state reset, BIST on the final netlists, the engine's grid drop
  (1.101%) and the DRC markers on the memories' supply pins, which stands
  in for the 'tool:' row.

Each level's ``signoff run --release`` was then made again on that
build with its own ``--out``: the same verdicts and figures.

CI passed at 4f516de in 5,168 s.

Known limits
~~~~~~~~~~~~

* The engine's DRC is open on M4.W.3 only. The sign-off's DRC draws the
  LEF pins of a level's own abstract memories but not those of the
  memories inside the merged heads, so each of the heads' grid vias on a
  memory's M4 supply pin reads as a lone M4 shape (13,508 markers). The
  project's check ``make drc-macro-pins`` finds every marker inside a
  memory's supply pin. At a release every open row fails, so the engine's
  release run fails on this row. Merge the memories' own layout before a
  full-chip DRC (``doc/integration.rst``, Hand-off).
* The DRC of each level checks a fifth of its windows of 10 um, as the
  sign-off does at this size; the rest of each die has had no DRC.
* The SRAMs are the kit's abstract memories: their power is an estimate
  (``doc/power.rst``, SRAM power), and neither GDS holds their layout.
* The engine counts each head at a power copied from the head's own run
  (``power.macro_mw`` in ``signoff/engine.toml``), to be renewed whenever
  the head's power changes.
* The QK^T window's power and drop come from runs of the power and IR
  checks alone on the release build, the engine's through a copy of its
  configuration outside the repository (record *Power-virus IR drop*,
  section *Release build*).
* The timing views of both levels are written from the flow's extraction,
  which differs from sign-off's own; on sign-off's extraction the flat
  timing passes, but the eight head clock pins spread 24.6 ps against the
  plan's 25 ps (design review DR-41).
* Sign-off's comparison of the head's synthesized netlist with its RTL
  is not a full proof: 309 of 44,145 compare points rest on 20,000
  random cycles (the final netlist is proved equal to the synthesized
  one). The project's equivalence job proves the same netlist equal to
  the RTL, with ``scan_en`` held at 0 and the memories compared at their
  pins (``make equivalence-head-final``, after the tag).
* Four of the engine's thirty drawn mutants survive the design's own
  bench. The record *Mutant checks* argues that no run of the bench can
  observe them; the argument was not proved formally.
* The kit has one set of extraction rules, so one SPEF serves the slow and
  the fast corner.
* The stage stamps of a build hold absolute paths: a build folder cannot
  be moved to another clone without redoing the layout.

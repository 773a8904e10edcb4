Run 011: a rebuild from synthesis with no source change
=======================================================

Run 005 noted that ``make checks`` once rebuilt the base from synthesis
although no source had changed. The stamps behind the Makefile's stages were
at fault: two makes reading the Makefile at the same time in one build folder
can give an unchanged stamp a new time, and every stage after it is then
redone.

Cause
-----

A stamp holds the hash of a stage's inputs and is rewritten only when that
hash changes, so that a fresh checkout, which gives every file a new time,
redoes nothing. Every make evaluates every stamp while it reads the Makefile,
including ``make -n`` and makes for unrelated targets. The stamp was written
to one fixed temporary name (``stamps/synth.new``), compared with the stamp,
and then removed or moved into place. With two makes at once, the second
truncates and rewrites the first one's temporary file while the first
compares it. The first sees a difference and moves the half-written file into
place, and the second goes on writing into what is now the stamp. The stamp
ends with its old content and a new time.

We reproduced it in a scratch copy of the base build folder, with 20 rounds
of three ``make -n views`` started together. Five of the eight stamps
(synth, place, route, checks, equivalence) came out with a new time and the
same content, and ``make -d -n gds`` then wanted the whole layout again::

    Prerequisite 'build/flow/stamps/synth' is newer than target 'build/synth/cpa_engine.v'.
    Must remake target 'build/synth/cpa_engine.v'.
    ...
    Must remake target 'build/orfs/results/sky130hd/cpa_engine/base/6_final.odb'.

A fresh checkout on its own (every tracked file touched) did not reach
synthesis, but ``make -n checks`` redid the hand-off views of both revisions,
because the view rules named flow/views.tcl, flow/timing_view.tcl and the
constraints as plain prerequisites, compared by time.

Fix
---

Each make now writes its stamp to a temporary file of its own, named by the
shell's process id, and moves it into place only when its content differs.
A rename is atomic, so a make that compares always reads a whole file. The
view rules take stamps of their scripts and constraints in place of the files
themselves (``abstract``, ``timing_views``, ``view_constraints``,
``model_constraints``).

=========================================== ================= =============
scratch copy, after touching every file     before            after
=========================================== ================= =============
stamps given a new time by 60 makes 5 of 8            0 of 12
``make -n gds`` after those rounds          from synthesis    nothing
``make -n checks``, base                    views and checks  checks
``make -n checks``, final revision          views and checks  checks
``make -n signoff``                         views, checks,    checks,
                                            sign-off          sign-off
=========================================== ================= =============

The four new stamps do not exist in a build folder made before this change,
so the first make after it redoes each revision's hand-off views once.

Also looked at
--------------

- Recursive makes: ``make signoff`` runs the base and then the final revision,
  each with its own build folder and stamps, and neither touched the other's.
  A make given only some of the final revision's variables (the design file
  without the build folder, say) writes the other design's inputs into the
  base's stamps, and the next base make then redoes synthesis, as it should
  for those inputs. Nothing guards against that.
- Stamp inputs written by other rules, and generated files in the source
  tree: every stamp input is a tracked source, and the pictures that
  ``make pictures`` writes into doc/images are no stage's input.
- The SRAM views: with build/flow/views missing, the Liberty view is made
  again and synthesis follows, because synthesis takes that file by time.
  This is expected and was left as it is.
- The testbench's Verilator build still takes its sources by time, so a fresh
  checkout rebuilds it. It is no layout stage and was not changed.

The scratch copy and its folder were deleted afterwards. The fix was not
tried with a real rebuild, only with ``make -n``.

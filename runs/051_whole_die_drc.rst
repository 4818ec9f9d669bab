Run 051: whole-die DRC and the intake room check
================================================

Two faults that every CI test passed were found in the layouts and the RTL
of commit ``f11921c``: metal gaps and via spacings that the sign-off DRC does
not show, and a one-line change of the intake's ready term that halves the
dispatch rate. Run 051 adds a test for each and runs it. No RTL, flow
setting or stage input changed.

Intake room
-----------

With ``tou_intake.sv`` line 195 changed from ``~(dispatch_valid_next &
new_valid_next & ~room_next)`` to ``~(dispatch_valid_next | new_valid_next &
~room_next)``, ``dsp_ready`` falls in the cycle after every transfer. No
instruction is lost, so the scoreboard had nothing to catch: the bench of
commit ``f11921c`` passed all eleven runs on this copy. The bench now checks
``dsp_ready`` in every cycle outside the quiet window with ``CTRL.ACCEPT``
set. It must be high exactly when fewer than ``ENTRIES`` + 2 transferred
instructions have no release report, which is how the RTL computes it (two
intake stages and the table's slots) and what the interface's *Allocation*
section now states.

.. list-table::
   :header-rows: 1

   * - Bench
     - Unchanged RTL
     - Mutated intake
   * - commit ``f11921c``
     - 11 of 11 runs pass
     - 11 of 11 runs pass
   * - with the room check
     - 11 of 11 pass, cycles as before (4,820 in ``test=registers,illegal``)
     - 11 of 11 fail at the first transfer

The failure reads::

    ERROR cycle 1304: dsp_ready is 0 with 1 instructions transferred and not reported, for 24 slots and 2 intake stages

``make bench`` and ``make fwd-bench`` pass with the check: 30 of 30 and 20 of
20 mutants and 692 of 692 lines, 232 of 232 branches on the base, 30, 20,
732 and 242 of the same on the final revision. ``make
check-intake-ready-fails`` keeps the mutated copy as a failing input.

Whole-die DRC
-------------

The sign-off DRC reads 102 of the die's 10 um windows, and its deck drops
every M1 to M3 spacing marker that touches an edge of another length class,
so a narrow gap beside a short edge passes it. ``make check-drc-final`` runs
the deck's rules from M2 up over the whole GDS, in 20 um tiles on twelve
threads, and measures every metal gap against the layer's smallest spacing
(Balmhorn-TOU project checks, *Whole-die DRC*). The deck as it stands, whole
and hierarchical, was stopped after 17 minutes on the base's GDS, before it
had reached its metal rules. Its copy from M2 up took 17 min 50 s on ten
threads, and the gap measure 3 min 36 s on four. The check as committed,
with the copy on twelve threads, took 17 min 36 s beside a CI run and gave
the same markers.

The base layout was rebuilt from an empty build folder, since the machine
had been replaced: ``make grt-timing`` on eight threads, then ``make final
NUM_CORES=12``. The global route gave run 049's -28.8 ps at SS (TNS -0.48
ns), and the detailed route repeated run 049's violation counts iteration by
iteration (72,380 to 606) in 1 h 30 min. ``6_final.v`` has run 049's MD5
(``d679bae6...``); ``6_final.odb`` does not (``48a36d5f...`` against
``ddb4c084...``), which was not examined.

On that GDS the check of commit ``f21cc32`` fails with 201,948 markers of 28 rules outside the
stock rules. Each place of the faults found in the base layout is among its
markers:

.. list-table::
   :header-rows: 1

   * - Fault (place in um)
     - Check's marker
   * - M3 edges closer than 18 nm at (145.881, 110.061), (158.589,
       102.996), (158.625, 99.189), (262.089, 93.519) and (262.685, 115.830)
     - ``M3.S.any`` at each of the five, 24 markers in all; no M3 rule of
       the deck marks them
   * - ``M6.S.2`` at (262.379, 96.784)
     - ``M6.S.2`` at (262.379, 96.800) and ``M6.S.any``
   * - ``V6.S.1-2-3`` at (262.384, 96.784)
     - ``V6.S.1-2-3`` at (262.400, 96.768)

Some lines of the verdict::

    DRC deck M2.S.6: 2303 markers, at (375.574, 113.256) ...
    DRC deck M3.S.6: 10885 markers, at (193.140, 114.268) ...
    DRC deck V1.M2.EN.2: 66042 markers, at (337.824, 117.792) ...
    DRC deck V6.S.1-2-3: 1 markers, at (262.400, 96.768) um
    DRC gaps M2.S.any: 15 markers, at (240.079, 110.610) ...
    DRC gaps M3.S.any: 24 markers, at (249.732, 105.543) ...
    DRC FAIL: 201948 markers of 28 rules on tou (141 deck rules of which 4 stock, 9 gap rules)

Most markers outside the stock rules are of the M2 via enclosure (``V1.M2.EN.2``), corner spacing
on M2 and M3, tip-to-tip and parallel run length on M4 to M6, and the
widths of V6 and V7 against M7 and M8 (``V6.M7.AUX.2``, ``V7.M8.AUX.2``).

Not run
-------

- The final revision's layout was not rebuilt. Its flow had run for four
  hours beside the base's and was still in the global route's setup repair
  when it was stopped, and its route takes 1 h 40 min more, which would have
  ended after this run's time. Its whole-die DRC has therefore not run, and
  the faults found in it (M2 and M3 gaps, ``M4.W.5``) are not yet shown by
  a run of the check.
- The whole sign-off run, since no stage's inputs changed.
- A repair of any of the faults. They are listed in ``signoff/pending``.

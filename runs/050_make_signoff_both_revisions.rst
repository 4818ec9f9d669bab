Run 050: make signoff on both revisions
=======================================

From commit ``5693fc1`` on, ``make signoff`` runs ``make signoff-fwd``
after the base's sign-off run and final checks, so that one command takes
both revisions to GDS and through sign-off. Run 050 is that command on the
layouts of run 049, made as the README's rebuild commands give it: ``make
final NUM_CORES=12``, then ``make signoff``. No stage's inputs changed, so
it is a rebuild of run 049 and no new layout.

Rebuild
-------

The base's routed databases (``5_2_route.odb``, ``5_route.odb``) were no
longer in the build folder, though their stage stamps were (run 049's
record says how ``5_2_route.odb`` came to be deleted). The final stage's
hash had changed with commit ``a7f5359``, so the first ``make final
NUM_CORES=12`` cleared run 049's final files and stopped on the missing
``5_route.odb``. With the route's and ECO's stamps removed from the build
folder, the base's detailed route ran again from run 049's global route,
on twelve threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 049
     - Run 050
   * - violations after iterations 0 to 7
     - 72,380, 24,453, 23,801, 4,422, 2,087, 1,479, 872, 606
     - the same
   * - time, peak memory
     - 1 h 16 min, 37.8 GB
     - 1 h 35 min, 38.5 GB
   * - ``6_final.odb`` and ``6_final.v`` (MD5)
     - ``ddb4c084...``, ``d679bae6...``
     - the same

The final revision's final stage was redone from its routed database by
``make signoff``; its ``6_final.odb`` and ``6_final.v`` are byte for byte
run 049's (``9d221600...``, ``562447c8...``). The GDS files differ in
their bytes from run 049's, which was not examined further; both sign-off
runs below read the new ones.

Sign-off
--------

``make signoff`` ran ``signoff run`` without ``--record`` (default job
count), so its record group compared the figures with ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``signoff/tou.toml``)
     - Final revision (``signoff/tou_fwd.toml``)
   * - verdict
     - ``SIGNOFF OPEN tou-base (not signed off): 24 passed``; open:
       routing, drc, lvs, slack, electrical
     - ``SIGNOFF OPEN tou-fwd (not signed off): 24 passed``; open:
       routing, drc, lvs, slack, clocks, electrical
   * - record group (figures against ``runs/signoff.csv``)
     - 23 of 23 items pass
     - 26 of 26 items pass
   * - setup at SS; hold at SS, TT, FF; shift hold at SS
     - -128.4 ps; -13.8, -19.6, -27.9 ps; -111.7 ps
     - -207.7 ps; -76.9, -64.6, -68.8 ps; -108.2 ps
   * - port register skew at SS
     - clocks group passes
     - 229 of 4,725 port registers over 55.6 ps, worst 138.1 ps
   * - power at SS in the workload, IR drop on VDD
     - 110.7 mW, 1.65 %
     - 111.8 mW, 1.65 %
   * - own checks (``final-checks``; ``fwd-final-checks`` and
       ``fwd-checks``)
     - pass: four-state 108 cycles, scan 16 chains of 12,326 flops in
       2,529 shifts, SLVT 8.8 %, 43.91 % after scan, 52.50 % routed;
       the utilization check fails its bad input (62.50 %), as it must
     - pass: four-state 108 cycles on the final, synthesized and placed
       netlists and the RTL, scan 16 chains of 12,512 flops in 2,562
       shifts, SLVT 10.3 %, 46.42 % after scan, 56.21 % routed
   * - time of the sign-off run
     - 43 min
     - 49 min, after the final revision's final stage; ``make signoff``
       ended 1 h 48 min after it started, with status 0

The figures are run 049's, as the record groups show. The final revision's
run is its first whole run with its misses listed under ``tou-fwd`` in
``signoff/pending``: every miss is covered by a row, so its verdict is
``SIGNOFF OPEN`` where run 049's was ``SIGNOFF FAIL``. The record group
counts among the passing groups here, where run 049's runs with
``--record`` wrote the figures and did not compare them (23 passing).
Neither revision is signed off.

``.ci/run`` passed (status 0, 49 min) on a clean clone of commit
``5693fc1`` with an empty home folder, beside the sign-off runs.

Not run
-------

- A route to the router's own end, for either revision.
- The repairing ECO (``TOU_ECO_REPAIR=1``), whose router does not fit in
  the machine's memory (run 048).
- The hand-off views of either revision.

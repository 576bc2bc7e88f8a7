Partition sign-off
==================

Run ``beam-signoff``: ``signoff run signoff/dpm_beam.toml -j 6`` on the
layout of run ``beam-route`` and the bench of commit e12db5a, twice.

The first run, with ``--record``, failed only its ``record`` check, because
the pending row for the partition's record covered nothing once the run had
written ``runs/signoff.csv``::

  FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row dpm_beam:record: remove the row

With the row removed, the second run passed every check (verdict lines in
``runs/excerpts/dpm_beam-signoff.txt``)::

  PASS  mutants      2 of 2 items passed, 451 s
  PASS  drc          3 of 3 items passed, 543 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dpm_beam: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Compared with run ``beam-route``, the structure check passes with
``cfg_gates[9]`` listed under ``[[allow]]``, the mutant check passes with
the bench's round-robin and queued-dwell checks, and DRC took 9 minutes
instead of two and a half hours because the kit's extra rules are left out
(``extra_rules = false``). Those rules passed in run ``beam-route``, on a
GDS written from the same routed database.

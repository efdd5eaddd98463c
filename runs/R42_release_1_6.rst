R42 Release 1.6: release runs and hand-off views
================================================

On the clean clone of R41 (commit 2e7ec00), after its ``make signoff``:

- ``signoff run signoff/fae_slice_lp.toml --release --out build/signoff/release_slice_lp``:
  SIGNOFF PASS in 614 s, every figure R40's.
- ``signoff run signoff/fae_engine_lp.toml --release --out build/signoff/release_engine_lp``:
  SIGNOFF PASS in 1,279 s, every figure R40's.
- ``make lp-handoff``: 275 s. The GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and
  SDC of both levels stand in ``build/lp/handoff/fae_slice/`` and
  ``build/lp/handoff/fae_engine/``, each with a ``MANIFEST`` that names commit 2e7ec00,
  and the withdrawn-master check finds ``fakeram_256x128`` in none of their LEF, netlists
  and GDS.

::

    SIGNOFF PASS fae_slice_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fae_engine_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS withdrawn_master: fakeram_256x128 in 0 of 4 inputs

The layout pictures ``runs/slice_lp_layout.png`` and ``runs/engine_lp_layout.png`` come
from the same routed DEFs (``make lp-pictures``).

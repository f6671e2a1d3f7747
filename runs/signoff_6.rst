.. ----------------------------------------------------------------------------
.. signoff_6.rst : second pass after the threshold swap, SIGNOFF OPEN
.. ----------------------------------------------------------------------------

Second pass after the threshold swap
====================================

1. Run
------

The clone of the second pass (``runs/signoff_5.rst``) was moved to commit
ddd8e68 and ran ``make signoff SIGNOFF_ARGS=--record``. The threshold swap
stage, the final views, the GDS, the hand-off views, the whole command and the
own checks ran again, and no earlier stage. The command ended::

    SIGNOFF OPEN mra (not signed off): 26 passed; open: ir; not applicable:
    lock, frozen, antenna, rebuilt, levels, faults, record

It wrote the figures to ``runs/signoff.csv``, which is why ``record`` was not
compared. The lock is not applicable in the clone, which has no locked limits
beside it.

2. Threshold swap
-----------------

The stage's first form let repair swap the cells in the routed database, and
sign-off then found 20 nets open (``lvs``) and without parasitics: repair had
removed the wires of every net on the five cells it swapped. The stage now
finds the swaps in one session and makes them in a second one by
``swapMaster`` on a fresh copy of the database, and stops if any net has lost
its wire. It swapped five cells to SLVT (two OR3x1, two SDFHx1 of
``header_seq`` and one BUFx2). No wire changed, and LVS and parasitics passed.

3. Figures
----------

================================== ===================== =====================
Item                               ``signoff_5``         ``signoff_6``
================================== ===================== =====================
Setup at SS, func and capture      -8.5 ps, 4 endpoints  +3.6 ps
Hold, worst of every mode/corner   +0.3 ps               +0.3 ps (func, FF)
IR drop VDD / VSS                  2.52% / 1.68%         2.52% / 1.68%
Clock slew at TT                   59.3 ps               59.3 ps (limit 60)
DRC markers judged                 0                     0
Standard cells                     54,668, 8,609.7 um2   54,668, 8,609.7 um2
Utilization                        51.72%                51.72%
Power at TT                        114.4 mW              114.4 mW
Macro inputs behind hold buffers   90 of 1,440           90 of 1,440
================================== ===================== =====================

The worst setup path at SS is now ``header_seq[0]`` to
``u_insert.reserved[38]`` at +3.6 ps, and the worst hold path
``line_data[58]`` to ``u_fab_domain.u_commit.entry_sequence[913]`` (SI) at
+0.3 ps at FF. The only miss is the VDD drop of section 1.1 of the README,
which stands in ``signoff/pending``.

The stamp rule in the reference model
=====================================

The second review of the plan found that two backlogged connections (increments 32 and 48) drift ahead of ``now`` until the
clamp at ``now + 16383`` sets their stamps, after which they share 1:1 instead of 3:2. Its proposed fix was to raise
``now`` to the popped stamp when that is ahead. We wrote the slot-level model (``model/vcs_model.py``) from the
specification with that fix, and ``model/scenarios.py`` showed that it was not enough:

.. code-block:: text

   pop jump      6000  inc 32:   3000  inc 48:   3000  ratio 1.000
   clamp only    6000  inc 32:   3511  inc 48:   2489  ratio 1.411
   clamp only   20000  inc 32:  10511  inc 48:   9489  ratio 1.108

With ``now = max(now + 16, S)``, ``now + 16`` passes the popped stamp every other slot and the re-stamp starts from ``now``,
so the pair still alternates. The jump also moves ``now`` by up to 16,383 in one slot, so the sweep could not keep an idle
connection's last stamp within 2^15 of ``now``: a returning connection waited behind 1,024 cells instead of one.

Fix in the specification: ``now`` follows the popped stamp at every pop and advances by 16 per slot only while nothing is
backlogged. An arrival to an empty connection is stamped from ``now``, and the sweep only scrubs. After the change
(``tests/cases/model_scenarios.txt``, made by ``model/scenarios.py``):

.. code-block:: text

   spec rule     6000  inc 32:   3600  inc 48:   2400  ratio 1.500
   spec rule    20000  inc 32:  12000  inc 48:   8000  ratio 1.500
   spec rule   now frozen  cells of increment 16 before it:   100  slots to depart:   101
   live stamp spread: 16367 against the bound 16383

The RTL follows the revised rule. The bench's ``shares`` run showed 500:500 on the RTL with the first fix and passes
(600:400 in every 1,000 departures) with the revision.

Release 1.4 rebuilt: route-37 and route-38
==========================================

Route-37 and route-38 rebuild release 1.4 with one command each, ``make THREADS=8 RECORD=1 signoff``, from an empty
build folder on a clean checkout. Route-37 ran on ``56b8081``, whose layout inputs equal route-34's by content.
Route-38 ran on ``5a6634e``, which adds the bench's latency checks (``doc/verification.rst``, Testbench and Bound
checks) and changes nothing else that the flow or sign-off reads. The layout is route-34's (``runs/route_34.rst``,
with its picture).

Identity
--------

Both runs wrote a final GDS, final netlist and synthesized netlist equal to route-34's by MD5:

.. code-block:: text

   5ba4f9e801f97facbe9e631fcdd89c8e  final.gds        (route-34, route-37, route-38)
   2b018d3b678eb6de3cd20923309049d5  final.v          (route-34, route-37)
   b5e2c4e22f2b407b4b6b54d80e1f60d4  synth/vcs_chip.v (route-34, route-37)

Times
-----

.. list-table:: Times (s), 8 threads
   :header-rows: 1

   * - part
     - route-34
     - route-37
     - route-38
   * - synthesis to GDS
     - 2,303
     - 1,959
     - 2,264
   * - detailed route
     - 749
     - 628
     - 732
   * - ECO route
     - 548
     - 511
     - 508
   * - sign-off, views and own checks after the GDS
     - 2,917 (``62b7297``)
     - 3,110
     - 3,988
   * - ``make signoff`` in all
     - not run as one command
     - 5,069
     - 6,252

Route-37 had a sign-off retry of four checks on route-34's database beside it for its first five minutes. Route-38
had short bench simulations beside it up to its GDS and the project's CI beside its own checks. The stage times differ from route-34's with
the host's load, and the results do not.

Sign-off
--------

Both runs read SIGNOFF OPEN with 25 checks passed and only the four ``tool:`` rows open (``gatesim``, ``routing``,
``power``, ``ir``), with route-34's errors. ``record`` wrote ``runs/signoff.csv`` with route-34's 17 figures in both.

.. list-table::
   :header-rows: 1

   * - figure
     - route-34
     - route-37
     - route-38
   * - setup, worst (``func``, slow)
     - +0.277 ns
     - +0.277 ns
     - +0.277 ns
   * - hold, worst (fast), slow
     - +0.103 ns, +0.111 ns
     - +0.103 ns, +0.111 ns
     - +0.103 ns, +0.111 ns
   * - scan port skew (limit 1.2 ns)
     - 1.187 ns
     - 1.187 ns
     - 1.187 ns
   * - DRC, LVS
     - pass 2,277 s, pass 1,197 s
     - pass 2,299 s, pass 1,234 s
     - pass 2,293 s, pass 1,308 s
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - bench
     - 17 of 17
     - 17 of 17
     - 17 of 17

Own checks
----------

Every own check and self-test passed in both runs, with route-34's layout figures (``VDD`` 0.299%, ``VSS`` 0.248%,
``VDDPLL`` 0.463%, idle 1.549 mW). ``check-gate-bench`` ran each commit's bench on the final netlist, 48 of 48 in both,
so in route-38 the port closing check of the new bench ran on the final netlist too.

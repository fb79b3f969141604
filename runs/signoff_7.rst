Full sign-off run on route_8 (RTL 81db7d1)
==========================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 45ed96c, on the final database of
`route_8 <route_8.rst>`_ (RTL 81db7d1), with the views of that database committed beforehand.
It ran in a second checkout of that commit whose build folder held a copy of route_7's stages
and route_8's hold stage. The target ran the fill again, because the fill stage's key had been
taken before the fill script's change (same script, same 10,867 Activ squares), then rebuilt
the views, passed the view check (194 s) and ran the sign-off command with the own checks and
the power and IR reports beside it. The command took 4,349 s, 4,279 s of it in ``drc``. The
verdict:

.. code-block:: text

   SIGNOFF PASS sukkur_bde: 31 passed; not applicable: frozen, levels, record

``--record`` rewrote ``runs/signoff.csv``, committed as the command wrote it.

The three misses of `signoff_6 <signoff_6.rst>`_ are closed: ``electrical`` 28 of 28 (no pin
over its slew or load limit), ``clocks`` 24 of 24 (port skew within 0.5 ns) and ``drc``
3 of 3 (862 rules of the kit's deck, density among them, no marker) with the kit's density rules. Every other check passed as on signoff_6: bench 16 of 16, coverage,
mutants (survivors 0, 17 and 103), gatesim 24 of 24, faults 2 of 2, equiv 6 of 6, rtl 7 of 7,
rebuilt 8 of 8, slack 60 of 60, corners, constrained, exceptions, sdc, crossings, power
(63.07 mW), ir (0.403% VDD, 0.398% VSS), antenna, routing and lvs 11 of 11. This is the first
SIGNOFF PASS of the shipped RTL 81db7d1.

The own checks passed (``OWN CHECKS PASSED``): reset on both netlists, gating 98.4%, scan shift
through the eight chains, utilization, power ratios (two carriers 36.3%, idle 5.1% of full
load) and, since this checkout predates its retirement, the own density check (Activ 36.79%
over the die, no marker).

Worst slack of each mode, from the command's reports (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.0616
     - +2.184
     - +3.015
     - +0.0372
     - +0.0464
     - +0.0389
   * - shift
     - +0.224
     - +2.593
     - +3.941
     - +0.0373
     - +0.0464
     - +0.0389
   * - mbist
     - +0.0616
     - +2.184
     - +3.015
     - +0.0372
     - +0.0464
     - +0.0389

The worst setup path in func and mbist now runs from ``res_carrier[2]_reg`` to
``east_rec_data[56]_reg``, one of the port registers whose clock leaves the hold stage moved
earlier (signoff_6: +0.0727 ns on another path), and stays above the ECO's 50 ps aim. In shift
it is the reset bypass from ``rst_n`` to ``u_ring0.u_walker.ext_slot[0]_reg``. The worst hold
paths are ``u_ring7.u_replay.entry_delta[1][1]_reg`` to ``entry_delta[0][10]_reg`` at the
slow corner and ``west_q[1]`` to ``u_west_in.port_q[1]_reg`` at the fast one.

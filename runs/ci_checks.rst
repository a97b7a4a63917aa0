CI checks of the placed gather partition
========================================

``make ci-gather`` takes the gather partition through placement and runs ``flow/common/ci_check.tcl``
in the modes ``flow``, ``func`` and ``scan``. It fails on a constraint that
matches nothing, on anything that ``check_setup`` reports (unconstrained
endpoints, missing clocks or delays, loops), on a macro that is not fixed,
rotated, off the grid, outside the core or overlapping another, on
``check_placement`` after a trial legalization, and on a supply pin off its
supply net or a supply net that ``check_power_grid`` rejects.

The check was run on the placed gather partition of commit 65ed3fb in mode
``func``, once with the committed SDC and once with a copy in which one port
pattern is misspelt (``fill_adr[*]`` for ``fill_addr[*]``):

.. code-block:: text

   committed SDC:   CI checks in mode func: all passed          (exit 0)
   misspelt port:   Error: bad_gather.sdc, 65 stoi              (exit 2)

The bad copy stops the run at the first command that reads the empty match,
so it fails as it must, but with OpenROAD's error rather than the check's own
"constraint matches nothing" line. The first version of ``make ci-gather``, which
synthesized and placed the gather a second time in a folder of its own, took
6 min 23 s at 8 threads; it now checks the flow's own placed database.

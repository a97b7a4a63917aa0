First synthesis and window depth
================================

Commit c669bc0, synthesis at the slow corner with ``RVT LVT SLVT``, counts
from ``signoff run signoff/LEVEL.toml --only size`` (lane, gather) and the
placed top's report (top, partitions as macros). Rates from
``python3 model/cwl_model.py rates``.

.. list-table::
   :header-rows: 1

   * - Level
     - synth_cells
     - logic_cells
     - registers
   * - ``cwl_top`` (own logic)
     - 15,846 placed
     - 14,538
     - 4,012
   * - ``cwl_gather``
     - 26,368
     - 24,110
     - 3,918
   * - ``cwl_lane``
     - 11,949
     - 11,236
     - 1,075

With four lanes the engine holds 83,592 logic cells against the planned
113,000. The lane is the shortfall: 11,236 against 20,000.

.. code-block:: text

   workload        depth 2  depth 3  depth 4  depth 5  depth 6
   centred           10.00    10.00    10.00    10.00    10.00
   random            10.04    10.00    10.01    10.01    10.01
   mixed             10.03    10.01    10.00    10.00    10.00
   pan               10.00    10.00    10.00    10.00    10.00
   pan_uniform       10.06    10.03    10.02    10.02    10.02
   pan_one_slot      12.00    12.00    12.00    12.00    12.00

   share of cycles with every window entry taken
   centred            0.90     0.90     0.90     0.50     0.00
   random             0.90     0.90     0.13     0.00     0.00

Decision: every depth meets 11 cycles on the centred and random workloads.
Depths 5 and 6 add entries that the random workload never fills and that
change no rate, so they are not chosen. Depth 4 is the largest of the rest
and the nearest to the planned size, and stays. The planned total is
corrected to about 84,000 cells.

Not met: ``pan_one_slot`` takes 12 cycles at every depth. It is listed as
open in the design review table (DR9).

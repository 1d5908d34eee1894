==============================
r01 and r02: trial synthesis
==============================

The full RTL was synthesized with the project's ORFS settings at the slow corner
(CORNER = WC, LVT first, then RVT and SLVT, no adder map, ABC mapping for delay)
once with three lanes and once with two. The RTL was that of commit 5db6eee,
with only ``LANES`` changed between the two runs.

.. list-table::
   :header-rows: 1

   * - Run
     - LANES
     - Standard cells
     - Area with macros (um2)
     - Macros
   * - r01
     - 3
     - 97,215
     - 15,697.7
     - 12
   * - r02
     - 2
     - 86,380
     - 14,004.2
     - 11

Both are far above the planned 50,000 placed instances. The overrun does not
come from the lanes. A generic synthesis of each unit alone (Yosys, before
mapping) gave these cell counts:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``hre_combine`` (with its adder)
     - 22,532
   * - ``hre_intake``
     - 8,593
   * - ``hre_mul``, each lane
     - 4,702
   * - ``hre_lane_acc`` with its adder, each lane
     - 4,572
   * - ``hre_child_buf``
     - 3,446
   * - ``hre_gather``
     - 2,508
   * - ``hre_regs``
     - 1,098
   * - ``hre_link_port`` and ``hre_send_fifo``, each link
     - 1,091

The lane count was set to two, the nearer of the two to the planned size. It
saves 11% of the cells and costs a third of the product rate (1.6 G products/s
instead of 2.4 at 800 MHz). Because two lanes take a site every three cycles,
the face gather's writer keeps up with the intake, and the fold has 12 lane
partials instead of 18. The combine is larger than both lanes together and is
the first place to look for area.

Not checked: no placement was made of r01.

Igloo-IFU
=========

Igloo-IFU is the way-predicted instruction fetch unit of an RV32IMC
controller, hardened as one block in IHP SG13G2 at 120 MHz.

The plan is the specification of the design, with its floorplan, clocking,
budgets and verification. The interface document specifies what is seen at the
ports and is binding for the RTL and the testbench. The integration notes are
for the chip team, and the design review lists the faults found in the plan
and what covers each.

.. toctree::
   :maxdepth: 1

   plan
   interface
   integration
   design_review

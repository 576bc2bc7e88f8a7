Testbench: reset runs failing in Verilator only
===============================================

Run: the ten runs of the top-level testbench, built with Verilator 5.046
with the cell models and flags that sign-off uses, and in the project
simulator, on commit f20eca6.

The ``reset`` and ``reset_sweep`` runs failed in Verilator with 13 and 16
errors and passed in the project simulator. The first errors were::

  ERROR at 6263.30 ns, cycle 645: APB read 118: 12345678, expected 00000000
  ERROR at 21423.30 ns, cycle 2206: APB transfer to 10c during core reset took 2 access cycles
  ERROR at 21463.30 ns, cycle 2210: apb_pready high outside an access cycle

They read as three faults of the APB slave: a write answered with an error
that still took effect, a transfer in core reset that did not fail in its
first access cycle, and a second ``apb_pready`` pulse.

Printing the slave's signals showed that its combinational ``waiting``
(``running && psel && !pready && !request``) followed ``apb_psel`` one
``apb_clk`` edge late. The generated C++ recomputed ``waiting`` only on the
clock and reset triggers, never on a change of ``apb_psel``, because the
bench wrote the pin from a task of a class. Verilator does not order
combinational logic after such a write. A ten-line reproduction showed the
same lag with a class task and none with a module task. All three
"faults" follow from the late ``waiting``: the stale value launched a
request after the transfer had already ended with an error.

The bench now sets a packed struct of the reset and APB pins and triggers an
event, and one module process copies the struct to the pins (commit
67c5973). No check changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (Verilator)
     - After (Verilator)
     - After (project simulator)
   * - ``test=reset``
     - 13 errors
     - pass
     - pass
   * - ``test=reset_sweep``
     - 16 errors
     - pass
     - pass
   * - other eight runs
     - pass
     - pass
     - pass

The workload figures did not move: a gate every 2.00 cycles, a last-pulse
gate every 4.00, latency 27 cycles.

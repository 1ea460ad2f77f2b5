ST1: the starvation cases of the replay-age ECO
-----------------------------------------------

``scripts/starvation.sh`` builds the slice bench with Verilator on the frozen ``rtl/`` and on
the patched copy of ``make eco-rtl``, and runs every case of ``tests/cases/starvation_*.txt``
with ``+test=starvation``. On the frozen RTL each case must stop on the wait bound of the
interface specification (section Replay age at the ECO level), and on the patched RTL each must
pass with every pick rule met. Both runs are steps of ``make ci``. Each took about 30 s, most of
it the bench build.

.. list-table::
   :header-rows: 1

   * - Case
     - Frozen RTL, the entry that broke the bound
     - Waited (cycles)
     - Bound (cycles)
     - With the patch, longest wait (cycles)
   * - ``starvation_coalesce``
     - engine 6, bank 1
     - 194
     - 36 (1 older)
     - 20
   * - ``starvation_credit``
     - engine 1, bank 0
     - 122
     - 20
     - 19
   * - ``starvation_depth``
     - engine 2, bank 1
     - 200
     - 36 (1 older)
     - 20
   * - ``starvation_engine``
     - engine 3, bank 1
     - 208
     - 20
     - 19
   * - ``starvation_held``
     - engine 1, bank 0
     - 202
     - 27 (0 older)
     - 20
   * - ``starvation_ingress``
     - engine 3, bank 1
     - 112
     - 20
     - 20
   * - ``starvation_pick_word``
     - engine 6, bank 1
     - 202
     - 20
     - 19
   * - ``starvation_reset``
     - engine 6, bank 2
     - 140
     - 27 (0 older)
     - 28
   * - ``starvation_stream``
     - engine 3, bank 1
     - 208
     - 20
     - 19
   * - ``starvation_tied``
     - engine 6, bank 1
     - 202
     - 72 (5 older)
     - 31
   * - ``starvation_ties``
     - engine 1, bank 0
     - 162
     - 27 (0 older)
     - 24
   * - ``starvation_turn``
     - engine 6, bank 2
     - 203
     - 27 (0 older)
     - 20

The bound of a case is 20 cycles from the queue to ``rsp_*`` for a lone aged entry, and
27 + 9p cycles, at most 18 + 9Q, with p older entries in its bank. Not checked here: the bound
at the top's ports, and any netlist of the patched slice, since the ECO's database is not built.

M1 to M3: mutants of both levels
--------------------------------

The first mutant run of the top (M2) stopped before drawing a mutant, because one bench
run failed on the design as Yosys reads it while it passed under Verilator's own reading::

   error run: with no mutant on, run test=conflicts of gxb_tb does not pass on the RTL as
   Yosys reads it: BENCH FAIL conflicts cycle 2159: engine 0 tag 14 load offset 120
   sampled at 148 has no response after 2000 cycles

A debug bench that ran both readings side by side found the first difference at cycle 136, in the last bank's used-credit count of the front end.
The two readings differed in the front end's bank credit logic. Its helper functions
``pair`` and ``count8`` were static, several always blocks called them, and Yosys shares a
static function's variables between its callers, so the group relations came out wrong
and a straddling load could wait far longer for its credits. Both functions were made
automatic. The same mutant run (M3) then passed with the bench's twelve runs unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Outcome
   * - M1
     - gxb_slice
     - passed; 76.7% of all mutants and 75.0% of control mutants caught by the top bench alone
   * - M2
     - gxb_top
     - error before the draw: ``test=conflicts`` fails on the Yosys reading
   * - M3
     - gxb_top, automatic functions
     - passed; 26 of 30 mutants caught (86.7%, one proved equivalent) and 18 of 20 control mutants (90%); mutants took 707 s

The survivors still need better tests. Those printed by M1 and M3 are the queue match of a
new winner (``gxb_bank.v`` line 148), the same-row matrix update (line 350), the clock
gates' reset term (line 310), one bank-credit group bit (``gxb_bank_credits.v`` line 162),
the regfile busy flag of the writer's base read (``gxb_desc_table.v`` line 22), a clock
gate's clock pin and the APB write data register's select (``gxb_apb.v`` line 100).

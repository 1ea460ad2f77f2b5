P1 and P2: the slice's arbitration loop
---------------------------------------

The first placement of the slice (P1, the first arbiter RTL at Q = 4) missed by about
500 ps. Its worst path ran from a replay queue entry's mask through the allocation of new
entries, the winning word and the queue match into the SRAM enable, 44 cells deep::

   Startpoint: gen_bank[0].u_bank.entry_mask[4]_reg
   Endpoint: gen_bank[0].u_bank.u_sram_high.u_macro
      1602.8 v _32310_/Y (OA211x2_ASAP7_75t_L)
      1603.1   data arrival time

The allocation of queue entries waited for the arbitration result. The arbiter was
rewritten so that every new group takes an entry from a ranked pool of free entries that
is computed from registers alone, and so that age order and same-word relations are kept
as pairwise register matrices. The SRAM enable and address then depend only on the S0
registers and the queue's own registers.

P2 (Q = 6) then placed with +12.8 ps. Its worst paths are input ports into the group
leader registers ahead of S0, with a 420 ps input budget. The register-to-register paths
of the slice kept +373 ps and the SRAM inputs +522 ps in P2, read by
``report_checks -from [all_registers]`` on the placed database, which leaves room for
the replay-age change in the arbitration loop.

P4 changed only the carry mapping of synthesis to a parallel-prefix adder, after the base
add and the row increment showed ripple chains in the worst paths. The slice went from
+25.9 ps to +34.9 ps in the same placement flow, and the top from -27.9 ps to -11.8 ps
before the slice views changed.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Worst endpoint
   * - P1
     - about -510
     - SRAM ``ce_in`` of bank 0
   * - P2
     - +12.8
     - ``gen_bank[0].u_bank.new_leader[7]_reg`` from ``req_word[27]``
   * - P4
     - +34.9
     - ``gen_bank[3].u_bank.new_leader[7]_reg`` from ``req_word[92]``

Report excerpts of P4 are in ``excerpts/gxb_slice_place.rpt`` and
``excerpts/gxb_slice_place_worst_path.rpt``, and its picture is
``images/gxb_slice_placed.png``.

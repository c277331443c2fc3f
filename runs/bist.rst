Memory BIST
===========

mbist_ctrl runs March C- on all nine macros at once at 120 MHz, with the backgrounds 0x0000 and 0x5555. The
accumulators are written through port B and read through port A, the ports that the demodulator uses. Each collar
keeps a sticky fail bit, and BIST_RESULT returns them in bits 8:0 (bit 0 is u_bessel_ram_0, bit 5 is
u_accum_ram_0) with bit 15 as done.

The bist run of the top-level testbench starts one clean BIST and then one with a single read bit flipped in each
macro in turn, through the memory models in tb/models. Eight more runs put a fault on port B of each accumulator in
turn, first a data bit stuck at 1 on writes and then an address bit stuck at 0 (R16 of the review table). A last
BIST is started in mid-traffic and followed by a sync. Every run prints its BIST_RESULT line and fails unless the
register holds exactly the bit of the macro at fault, so a fail reported against another macro, or against two, is
a bench failure. BIST_CYCLES must also agree with the cycles seen at the pins, and a corrupted run must take the
clean run's cycles within 2.

Eleventh run
------------

The eleventh run's sign-off (runs/signoff.rst) ran the bist run on the RTL (bench) and on the synthesized and the
final netlist (gatesim, four start states each). All nine passed, and each printed the same 19 BIST_RESULT lines and
the bist_cycles figure, identical (compared with diff) to the sixth run's lines listed below: 10,244 cycles for the
clean run and for each of the 17 fault runs, 10,414 in mid-traffic. The bench's bist_reset run, on the RTL only,
printed::

    note 380382.8 ns: BIST with RESET bit 1 set done after 10256 core cycles, BIST_CYCLES 10248
    note 811392.6 ns: BIST with RESET bit 1 set during the fit done after 10561 core cycles, BIST_CYCLES 10552

so a BIST requested under RESET bit 1, and one whose halt a running fit holds when RESET bit 1 is set, end within
the 12,000 cycles of the requirements.

Seventh run (Release 1.0)
-------------------------

The seventh run's sign-off ran the same nine runs: the bist run on the RTL (bench) and on the synthesized and the
final netlist (gatesim, four start states each). All nine passed, and each printed the same 19 BIST_RESULT lines,
which are identical (compared with diff) to the sixth run's lines listed below: 10,244 cycles for the clean run and
for each of the 17 fault runs, 10,414 in mid-traffic, each read corruption reported against its own macro alone and
each port B fault against its own accumulator alone.

Sixth run
---------

Sign-off ran the bist run on the RTL (bench, one run) and on the synthesized and the final netlist (gatesim, four
runs each, from three random start states and from all ones), with the bench's memory models in place of the kit's
and without cell delays. All nine runs passed with the same 19 BIST_RESULT lines. The final netlist, from the
all-ones start::

    BIST_RESULT 8000 expected 8000 corrupt_macro -1 port_b_macro -1 port_b_fault 0 cycles 10244
    FIGURE bist_cycles 10244
    BIST_RESULT 8001 expected 8001 corrupt_macro 0 port_b_macro -1 port_b_fault 0 cycles 10244
    BIST_RESULT 8002 expected 8002 corrupt_macro 1 port_b_macro -1 port_b_fault 0 cycles 10244
    BIST_RESULT 8004 expected 8004 corrupt_macro 2 port_b_macro -1 port_b_fault 0 cycles 10244
    BIST_RESULT 8008 expected 8008 corrupt_macro 3 port_b_macro -1 port_b_fault 0 cycles 10244
    BIST_RESULT 8010 expected 8010 corrupt_macro 4 port_b_macro -1 port_b_fault 0 cycles 10244
    BIST_RESULT 8020 expected 8020 corrupt_macro 5 port_b_macro -1 port_b_fault 0 cycles 10244
    BIST_RESULT 8040 expected 8040 corrupt_macro 6 port_b_macro -1 port_b_fault 0 cycles 10244
    BIST_RESULT 8080 expected 8080 corrupt_macro 7 port_b_macro -1 port_b_fault 0 cycles 10244
    BIST_RESULT 8100 expected 8100 corrupt_macro 8 port_b_macro -1 port_b_fault 0 cycles 10244
    BIST_RESULT 8020 expected 8020 corrupt_macro -1 port_b_macro 5 port_b_fault 1 cycles 10244
    BIST_RESULT 8020 expected 8020 corrupt_macro -1 port_b_macro 5 port_b_fault 2 cycles 10244
    BIST_RESULT 8040 expected 8040 corrupt_macro -1 port_b_macro 6 port_b_fault 1 cycles 10244
    BIST_RESULT 8040 expected 8040 corrupt_macro -1 port_b_macro 6 port_b_fault 2 cycles 10244
    BIST_RESULT 8080 expected 8080 corrupt_macro -1 port_b_macro 7 port_b_fault 1 cycles 10244
    BIST_RESULT 8080 expected 8080 corrupt_macro -1 port_b_macro 7 port_b_fault 2 cycles 10244
    BIST_RESULT 8100 expected 8100 corrupt_macro -1 port_b_macro 8 port_b_fault 1 cycles 10244
    BIST_RESULT 8100 expected 8100 corrupt_macro -1 port_b_macro 8 port_b_fault 2 cycles 10244
    BIST_RESULT 8000 expected 8000 corrupt_macro -1 port_b_macro -1 port_b_fault 0 cycles 10414
    bist: 133 records, 24 fitted, 329042 core cycles
    BENCH PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - RTL
     - Synthesized and final netlist
   * - BIST cycles, clean run, from the BIST_CTRL write to irq
     - 12,000
     - 10,244 (85.4 us)
     - 10,244
   * - BIST cycles with one macro corrupted or one port B fault
     - the clean run within 2
     - 10,244 in each of 17 runs
     - 10,244 in each of 17 runs
   * - BIST cycles in mid-traffic (halt with a fit running)
     - 12,000
     - 10,414
     - 10,414
   * - read corruptions reported against their own macro alone
     - 9 of 9
     - 9 of 9
     - 9 of 9
   * - port B faults reported against their own accumulator alone
     - 8 of 8
     - 8 of 8
     - 8 of 8

The specification bounds a run at about 10,890 cycles, of which a running fit takes up to 640.

Not checked
-----------

The netlist runs have no cell delays, and the macros are the bench's behavioural models, so the BIST at speed
rests on the timing of the bist mode (runs/timing.rst). Faults inside the kit's macro views are not injected, only
at their pins through the models.

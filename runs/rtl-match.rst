RTL match: register arrays and constant flip-flops
====================================================

The rtl check compares the final netlist with the RTL register by register. On both full
passes it left about 9,000 registers unmatched, and on the third pass's placed database
(synthesis without FSM recoding, otherwise as 93d9d0d) it was no better::

    OPEN  rtl          3 of 6 items passed, 440 s
        fail registers: 8112 of 14619 registers' next states differ from the RTL: u_walker.work_q[1][0], ...
        note: 324 registers of the RTL have no partner: u_walker.work_q[2][0], u_walker.work_q[3][0], ...
        note: 180 registers of the final netlist have no partner: u_compaction.slot_state_q[0][0],
              u_compaction.slot_state_q[0][10], u_compaction.slot_state_q[0][11], ...

The names give the cause. The walker keeps ``work_q`` and the compaction writer
``slot_state_q`` as unpacked arrays of small words. Yosys's ``synth`` turns each into a
memory, merges neighbouring words into wider ones and maps that, so four 3-bit slot
states came out as one 12-bit ``slot_state_q[0]``. The check reads the RTL without that
merge, so the words had no partner, and every register they feed looked different.

We now run ``proc``, ``memory_collect`` and ``memory_map`` before ``synth``, so each word
keeps its own flip-flops and names. On a floorplan netlist of that synthesis (the check
only needs the netlist)::

    OPEN  rtl          4 of 6 items passed, 348 s
        fail outputs: 1 of 503 outputs differ from the RTL: axi_awid[5]
        note: 2 registers of the RTL have no partner: axi_awid[5], u_axi.write_request_id[5]

Bit 5 of the AXI write ID is 1 on every load (bit 4 is always 0), and neither register has a
reset. Yosys replaces a flip-flop with a constant input and an unknown start value by the
constant, so the netlist drove ``axi_awid[5]`` from a tie cell while the RTL still holds a
register that starts at random in the check. A zero start value given to Yosys alone (the
netlist carries no initial value) keeps both registers::

    FAIL  rtl          7 of 8 items passed, 579 s
        fail pending/*: nothing fails under the pending row tag_engine:rtl: remove the row
        note: not a full proof: 8 of 46725 compare points rest on 20000 random cycles
              (u_axi.head_entry_q[3], u_axi.head_entry_q[4], u_axi.second_entry_q[3] and 5 more)

Only the stale row failed. The change went in as commit e9a76e2. It was judged on a
floorplan netlist without scan, so the row stayed open until the fourth full pass, whose
routed final views pass the check too, and the row was removed. Cell area moved from
18,632.8 to 18,651.3 um2.

========================  =================  ========================
Synthesis                 Unpartnered (RTL)  rtl check
========================  =================  ========================
93d9d0d, no FSM recoding  324                8,112 registers differ
arrays mapped by word     2                  1 output differs
and constant bits kept    0                  passes (8 points random)
========================  =================  ========================

eco-009: every new input driven, and the new flops' names
=========================================================

Run eco-009 took each start signal only behind buffers that stay. The
isolation buffers are the same 219, and the repair then sized 13 start gates
on slowed paths and added 113 cells of its own; no other start cell moved.
The flow's extraction read setup +3.15 ps and hold +5.91 ps, with no pin past
a limit. Sign-off on this layout:

============ ======================================================================
Check        Result
============ ======================================================================
structure    pass, 6 of 6 (the 61 undriven pins of eco-008 are gone)
equiv        pass, 6 of 6, the final netlist against the patched synthesis
frozen       pass, 7 of 7, with 396 names under ``except`` and the 32 new flops
slack        pass, 36 of 36, setup +10.7 ps (SS), hold +8.6 ps (FF)
electrical   pass, 13 of 13
others       pass: lock, design, size, placement, grid, crossings, corners, rtl, lvs
parasitics   fail at every corner: 76 of 66,036 loaded nets have no or partial
             parasitics, among them ``_00923_`` and ``clknet_leaf_177__04968_``
============ ======================================================================

The run of the other checks was stopped there. Every net named is one that
joins a new count register: its scan input, its clock leaf, its data input or
its output. The script had created those registers under their netlist names,
``u_config.unrecovered[10]$_DFFE_PP_``, where the database keeps every other
name with its brackets escaped (``u_crossbar.output_data\[270\]$_DFF_P_``).
The DEF writes the new names unescaped, and sign-off's extraction does not
join those cells' pins to their nets. The layout itself is sound: LVS, which
traces the GDS to the cells' pins, passed.

The script now escapes the brackets of every new cell's name as the database
keeps them. The hand-off read of this layout was stopped during the top's
func mode, after the partition's views passed in both modes.

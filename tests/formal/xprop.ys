# ============================================================================
# xprop.ys : unknown values as explicit masks, after prep_unit.ys
# ============================================================================
chformal -lower
dffunmap
formalff -clk2ff
bmuxmap
demuxmap
xprop -formal -split-public -assume-def-inputs t:$assert %n

# ============================================================================
# prep_top.ys : caliper_img for the proofs, macros and lite domain cut
# ============================================================================
script prep_unit.ys

# Macro read data and every signal from the lite_clk domain become free
# inputs. Both clocks step together here, so the lite domain is cut out
# rather than run at the wrong rate.
delete t:fakeram_256x128 t:fakeram7_256x32
select -set lite a:src=*rtl/axil_regs.sv* w:dut.lite_rst %ci1 t:$dff %i %u
select -assert-min 100 @lite
delete @lite
setundef -undriven -anyseq
opt_clean

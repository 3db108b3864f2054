# ============================================================================
# prep_top.ys : caliper_img for the proofs, macros and lite domain cut
# ============================================================================

# Macros go before the clock gates are mapped. A gate that clocks only a
# macro has no flip-flop to take its enable, so formalff would leave it as
# logic, and opt_clean removes it once the macro is gone.
delete t:fakeram_256x128 t:fakeram7_256x32
script prep_unit.ys

# Macro read data and every signal from the lite_clk domain become free
# inputs. Both clocks step together here, so the lite domain is cut out
# rather than run at the wrong rate.
select -set lite a:src=*rtl/axil_regs.sv* w:dut.lite_rst %ci1 t:$dff %i %u
select -assert-min 100 @lite
delete @lite
setundef -undriven -anyseq
opt_clean

include = ["signoff/cre_top_935.limits.toml", "signoff/cre_top.layout.toml", "signoff/cre_top.$variant.toml"]
name = "cre_top_935-$variant"

# cre_top in the 935 MHz speed grade, on the same built files as the other
# grade, counting its slices from their runs in this grade. The ECO variant
# builds under build/eco: -D variant=eco -D work=build/eco -D slice_run=eco. The
# metal variant builds under build/metal and counts the ECO revision's slices:
# -D variant=metal -D work=build/metal -D slice_run=eco
[vars]
variant = "base"
work = "build"
slice_run = "base"
grade = "_935"

[[mode]]
name = "func"
sdc = ["constraints/cre_top/func.sdc"]
vars = { CRE_CLK_PERIOD = "1069" }

[[mode]]
name = "shift"
sdc = ["constraints/cre_top/shift.sdc"]

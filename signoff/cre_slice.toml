include = ["signoff/cre_slice.limits.toml", "signoff/cre_slice.layout.toml", "signoff/cre_slice.$variant.toml"]
name = "cre_slice-$variant"

# cre_slice in the 850 MHz speed grade, on the same built files as the other
# grade. The ECO variant builds under build/eco: -D variant=eco -D work=build/eco
[vars]
variant = "base"
work = "build"
grade = ""

[[mode]]
name = "func"
sdc = ["constraints/cre_slice/func.sdc"]
vars = { CRE_CLK_PERIOD = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/cre_slice/shift.sdc"]

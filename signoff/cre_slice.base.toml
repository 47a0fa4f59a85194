# cre_slice, base revision
design = "designs/cre_slice$grade.json"

# cre_top, base revision
design = "design$grade.json"

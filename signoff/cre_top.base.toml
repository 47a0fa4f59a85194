# cre_top, base revision
design = "design.json"

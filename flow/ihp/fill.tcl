# IHP SG13G2 metal fill settings

# Fill of each layer, in um: minimum width, maximum width, spacing between fill shapes, spacing
# to supply wires and cell shapes, and spacing to signal wires and pins. The kit's rules give the
# first four:
#   Metal1 to Metal5    MFil.a1 1.0, MFil.a2 5.0, MFil.b 0.42, MFil.c 0.42
#   TopMetal1           TM1Fil.a 5.0, TM1Fil.a1 10.0, TM1Fil.b 3.0, TM1Fil.c 3.0
#   TopMetal2           TM2Fil.a 5.0, TM2Fil.a1 10.0, TM2Fil.b 3.0, TM2Fil.c 3.0
# Fill keeps 0.6 um from signal wires, 0.18 um over MFil.c, because a fill shape beside a
# routed wire adds to its coupling capacitance. No signal is routed on TopMetal1 or TopMetal2.
set metal_fill {
    Metal1    {1.0  5.0 0.42 0.42 0.6}
    Metal2    {1.0  5.0 0.42 0.42 0.6}
    Metal3    {1.0  5.0 0.42 0.42 0.6}
    Metal4    {1.0  5.0 0.42 0.42 0.6}
    Metal5    {1.0  5.0 0.42 0.42 0.6}
    TopMetal1 {5.0 10.0 3.0  3.0  3.0}
    TopMetal2 {5.0 10.0 3.0  3.0  3.0}
}

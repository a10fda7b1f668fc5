# Spare cell mix of each cluster, release 1.3
#
# Read by the insertion stage (flow/spare_insert.tcl) and by the spare check
# (scripts/spares.py check). Columns: the function that the cells' names
# carry, the master, the count in each cluster, the clusters that hold it
# (all, or fast: the clusters over the matcher, the parser and the rebuild),
# and the tie cell that each input takes (lo or hi), chosen so that every
# spare's output rests at 0: inverting gates take 1, the others 0, and a
# flip-flop's clock, scan enable, scan input and data are all held at 0.
# The plan's section "Spare cells for metal-only fixes" gives the histogram
# that the mix comes from.
#
# function  master                count  clusters  tie
inv         INVx1_ASAP7_75t_R     1      all       hi
inv         INVx2_ASAP7_75t_R     1      all       hi
buf         BUFx2_ASAP7_75t_R     2      all       lo
nand2       NAND2x1_ASAP7_75t_R   1      all       hi
nor2        NOR2x1_ASAP7_75t_R    1      all       hi
and2        AND2x2_ASAP7_75t_R    1      all       lo
or2         OR2x2_ASAP7_75t_R     1      all       lo
aoi22       AOI22x1_ASAP7_75t_R   1      all       hi
oai22       OAI22x1_ASAP7_75t_R   1      all       hi
xor2        XOR2x1_ASAP7_75t_R    1      all       lo
ao22        AO22x1_ASAP7_75t_R    1      all       lo
ao32        AO32x1_ASAP7_75t_R    1      all       lo
ao21        AO21x1_ASAP7_75t_R    1      all       lo
sdfh        SDFHx1_ASAP7_75t_R    2      all       lo
tielo       TIELOx1_ASAP7_75t_R   1      all       -
tiehi       TIEHIx1_ASAP7_75t_R   1      all       -
inv         INVx3_ASAP7_75t_SL    2      fast      hi
nand2       NAND2x2_ASAP7_75t_SL  2      fast      hi
aoi22       AOI22x1_ASAP7_75t_SL  1      fast      hi

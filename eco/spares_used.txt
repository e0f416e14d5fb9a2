# Spares and ties that the ECO of release 1.4 connects, read by make check-spares.
# One line per cell: its instance, then PIN=NET for each of its pins that the ECO connects, and
# CELL/PIN for a pin of another cell that the ECO puts on one of those nets. A group's tie must name
# every such pin outside its group.
# Text after '#' is a comment.

# accept's busy term (OR4 pin B) on the tie-low net of the nearest group
spare_6_4_tie   L=spare_6_4_zero  _23639_/B

# revision 0x02: bits 0 and 1 on their alternate ties
revision_alt_0  L=_10255_
revision_alt_1  H=_10304_

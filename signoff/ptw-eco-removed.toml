# The base's cells that the late change removes, for the frozen check and for the ECO stage.
# Written by flow/eco_rectify.py; each is the tie of a spare that now carries logic.
[frozen]
except = [
    "spare_nand2x1_9_tie",
    "spare_nor2x1_0_tie",
    "spare_nor2x1_1_tie",
    "spare_nor2x1_2_tie",
    "spare_nor2x1_3_tie",
    "spare_nor2x1_4_tie",
    "spare_nor2x1_5_tie",
    "spare_nor2x1_6_tie",
    "spare_nor2x1_7_tie",
    "spare_nor2x1_8_tie",
    "spare_nor2x1_9_tie",
]

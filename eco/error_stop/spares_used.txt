spare_r1c05_NAND2x1_0
spare_r1c05_NAND2x1_1
spare_r1c05_NOR2x1_0

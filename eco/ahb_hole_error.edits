# Address decode on island spine04: eco_word_listed is word_size and a listed
# word address, and it takes word_size's place in the state machine's next
# state. The write enable keeps word_size.
disconnect spare_spine04_NOR3x1_0 A
disconnect spare_spine04_NOR3x1_0 B
disconnect spare_spine04_NOR3x1_0 C
connect spare_spine04_NOR3x1_0 A net24
connect spare_spine04_NOR3x1_0 B net23
connect spare_spine04_NOR3x1_0 C net32
connect spare_spine04_NOR3x1_0 Y eco_upper_zero

disconnect spare_spine04_NOR2x1_0 A
disconnect spare_spine04_NOR2x1_0 B
connect spare_spine04_NOR2x1_0 A net31
connect spare_spine04_NOR2x1_0 B net30
connect spare_spine04_NOR2x1_0 Y eco_middle_zero

disconnect spare_spine04_NAND3x1_0 A
disconnect spare_spine04_NAND3x1_0 B
disconnect spare_spine04_NAND3x1_0 C
connect spare_spine04_NAND3x1_0 A net27
connect spare_spine04_NAND3x1_0 B net26
connect spare_spine04_NAND3x1_0 C net25
connect spare_spine04_NAND3x1_0 Y eco_not_word7

disconnect spare_spine04_OAI21x1_0 A1
disconnect spare_spine04_OAI21x1_0 A2
disconnect spare_spine04_OAI21x1_0 B
connect spare_spine04_OAI21x1_0 A1 net28
connect spare_spine04_OAI21x1_0 A2 eco_not_word7
connect spare_spine04_OAI21x1_0 B eco_upper_zero
connect spare_spine04_OAI21x1_0 Y eco_low_unlisted

disconnect spare_spine04_NOR2x1_1 A
disconnect spare_spine04_NOR2x1_1 B
connect spare_spine04_NOR2x1_1 A net29
connect spare_spine04_NOR2x1_1 B eco_low_unlisted
connect spare_spine04_NOR2x1_1 Y eco_lower_listed

disconnect spare_spine04_NAND2x1_0 A
disconnect spare_spine04_NAND2x1_0 B
connect spare_spine04_NAND2x1_0 A eco_middle_zero
connect spare_spine04_NAND2x1_0 B eco_lower_listed
connect spare_spine04_NAND2x1_0 Y eco_unlisted

disconnect spare_spine04_INVx1_0 A
connect spare_spine04_INVx1_0 A net9134
connect spare_spine04_INVx1_0 Y eco_word_size_n

disconnect spare_spine04_AOI21x1_0 A1
disconnect spare_spine04_AOI21x1_0 A2
disconnect spare_spine04_AOI21x1_0 B
connect spare_spine04_AOI21x1_0 A1 eco_word_size_n
connect spare_spine04_AOI21x1_0 A2 eco_word_size_n
connect spare_spine04_AOI21x1_0 B eco_unlisted
connect spare_spine04_AOI21x1_0 Y eco_word_listed

disconnect _37096_ A1
disconnect _37096_ B1
disconnect _37101_ A1
connect _37096_ A1 eco_word_listed
connect _37096_ B1 eco_word_listed
connect _37101_ A1 eco_word_listed

# REVISION 0x0101 to 0x0102

# Minor revision 1 to 2 takes bit 0 from 1 to 0 and bit 1 from 0 to 1, each
# by moving the bit's net to the other cell of its tie pair
eco_expect_revision 0x0101
eco_flip_revision 0
eco_flip_revision 1
eco_expect_revision 0x0102

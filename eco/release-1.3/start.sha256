e0f46ea48b0ae51ceaad29112dbd3f5d898e91906ef0a1fe2f2b8441519241f8  fdu/8_final.def
06e823a3f09360b405b1af2fb2d665f58a8042422ec5478b0ee7a4c1fc43f26e  fdu_reduced/8_final.def

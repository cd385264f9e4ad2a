34886863feaae06c1dd78bd875aab08bfb2cd229d3a086444ca7e966e02513dc  fdu/8_final.def
ced9e10d28f04d4a8ad01975a703a248884e82acac3dee534e6bffa4fc4182d3  fdu_reduced/8_final.def

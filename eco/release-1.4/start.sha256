9b65630069abb597b89ff1651d6c8fbff0cfaf1d25a55e1821108b948954414d  fdu/8_final.def
8b6b8162c61236e11826757ca290bf19591d0f4036896888cc7bf5693889b82b  fdu_reduced/8_final.def

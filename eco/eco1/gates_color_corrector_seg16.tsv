gate	kind	connections	near
write_word_n	INV	A=_099964_ Y=eco1_write_word_n	_208277_
write_refused_word	INV	A=_126676_ Y=eco1_write_refused_word
write_refused_word_n	NAND2	A=eco1_write_refused_word B=_100928_ Y=eco1_write_refused_word_n
id_read	NOR3	A=_099965_ B=_100900_ C=_047740_ Y=eco1_id_read
out_data0_n	INV	A=_144999_ Y=eco1_out_data0_n
out_data0	NOR2	A=eco1_out_data0_n B=eco1_id_read Y=eco1_out_data0
out_data1_n	NOR2	A=_143098_ B=eco1_id_read Y=eco1_out_data1_n
out_data1	INV	A=eco1_out_data1_n Y=eco1_out_data1
rewire	_230352_	B=eco1_write_word_n
rewire	_230353_	A1=eco1_write_refused_word_n B1=eco1_write_refused_word_n C1=eco1_write_refused_word_n
rewire	_230373_	B2=eco1_write_refused_word_n
rewire	u_core.u_ring.out_data[0]$_SDFF_PP0_	D=eco1_out_data0
rewire	u_core.u_ring.out_data[1]$_SDFF_PP0_	D=eco1_out_data1

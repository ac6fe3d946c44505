level	release	layout	def_sha256	gds_masked_sha256
color_corrector	1.2.1	route-13	36d774285776659da6a9e3c36d83302914775e924409022c9c5282f5dc0a57b4	9a0dfce8432ac3a543e3b5419cec0e19fa0abc6245af7d81bed973087ab7c79d
color_corrector_seg16	1.2.1	seg16-10	df75099f15bef3129faa8187a1a0256886e575540555dd027188a2fc14c8c68a	495a1b5d8b4e9c87ea5667c44b7dfa16b4616268543c51c914f52bb023596207

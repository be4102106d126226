{
 "generated": "written by scripts/compare_masks.py --write-digest (make release-sp-digest), not edited by hand",
 "source": "release 1.8, the single-port derivative's GDS built from commit 3a83e5a, read from /work/main/build/flow/results/ihp-sg13g2/iseo_tcn/sp/6_final.gds",
 "layouts": {
  "sp": {
   "top": "iseo_tcn",
   "dbu": 0.001,
   "layers": {
    "Metal1.drawing 8/0": {
     "shapes": 111323,
     "sha256": "6020418dfbae9ac24de09aa5db1a1d7d2b7433a4225d428fa19892d9172a371e"
    },
    "Metal2.drawing 10/0": {
     "shapes": 363112,
     "sha256": "e7ab035a4cd9f34e2afac6dd6179d0fff935877af53aeb49559d81e92a0eac83"
    },
    "Metal2.pin 10/2": {
     "shapes": 136,
     "sha256": "a45cc7cb3db157056e0fcccf0f4e6978d66b978e5768935a9db074da1c98cd3b"
    },
    "Metal2.text 10/25": {
     "shapes": 136,
     "sha256": "37616d364e667e0cb3c0e6168de0e3aae1e5e8e739648140f8084775bda4b813"
    },
    "Via1.drawing 19/0": {
     "shapes": 149793,
     "sha256": "d6e5a42b7e7301a4d2a7af83cd15577da040c1958f1f4b309b480f48203445b9"
    },
    "Via2.drawing 29/0": {
     "shapes": 138204,
     "sha256": "eda2d98fc10e3851ce567b955e14553651196d0979c2ac588ab8cc74382e497b"
    },
    "Metal3.drawing 30/0": {
     "shapes": 207996,
     "sha256": "0719e0fd0d62fdf44f71fc815163855b7765cdd1fa0283cfdac07716e92ad999"
    },
    "Metal3.pin 30/2": {
     "shapes": 69,
     "sha256": "fd2a43b2a19efce203542269266b8432ba49a9845a0b22b7cf469e2dbe7c1a2f"
    },
    "Metal3.text 30/25": {
     "shapes": 69,
     "sha256": "e197f3c03d128bc50c4fac3f732c6441fa4a36f9f8a1aa562609f311b69f013c"
    },
    "Via3.drawing 49/0": {
     "shapes": 65255,
     "sha256": "d503879619e6ee178204d6d9e1eac0746d1e1cfc61f73f4073119c43a64264ab"
    },
    "Metal4.drawing 50/0": {
     "shapes": 68790,
     "sha256": "09ab4261d62d4003d6ded28bd90f3b0f6e9b1d335d919ead83ea5151399c0f47"
    },
    "Via4.drawing 66/0": {
     "shapes": 86147,
     "sha256": "ce552586109b74660999982676a9993d7004f98cf98abb327c0c0dddf41199b2"
    },
    "Metal5.drawing 67/0": {
     "shapes": 35425,
     "sha256": "fbafa06101f78bad3c2788c7913f4e927a9264f4910f3bb369efcd1fc5e02ab2"
    },
    "TopVia1.drawing 125/0": {
     "shapes": 22164,
     "sha256": "a33cb8558e93fa0049308881b4ba39b8918eda8cb77fcc32ff2f049be47fb474"
    },
    "TopMetal1.drawing 126/0": {
     "shapes": 3750,
     "sha256": "3a62c21d9fdf9f421dcb981fbb9a799b12e2409b36c7d310f7e07c4bec654fca"
    },
    "TopMetal1.pin 126/2": {
     "shapes": 28,
     "sha256": "25df77d4bd33b400990e3183506e498ab327dfea1a14368b0914d68b75f2155e"
    },
    "TopMetal1.text 126/25": {
     "shapes": 2,
     "sha256": "bc9e9ee234370fab842a477a5f0349650fbdb041eaa584d16c74dac3692a4e4f"
    },
    "prBoundary.boundary 189/4": {
     "shapes": 1,
     "sha256": "1e9d7feb01fd41305e8f6dfa3624c022160e4c8c18615e48678498ea4e3c96b6"
    }
   },
   "instances": {
    "count": 78680,
    "sha256": "2cf07c0b515e90bc323129ccfbc3588ea71044232303c53056b40f846e95d060"
   },
   "vias": {
    "count": 257773,
    "sha256": "04978ca59bed0d388dd02d40f5178b0e9e44b1b3ece93784b940d7ae9b581081"
   },
   "cells": {
    "RM_IHPSG13_1P_512x32_c2_bm_bist": "b0ddbe0b6bf402b913e10dda74291149288e05a6bd12ad66ff6f732f3d59f4a5",
    "RM_IHPSG13_1P_512x64_c2_bm_bist": "cc993abb4df417566fe10294701756302a66cae96b915dede79e9288e827015b",
    "RM_IHPSG13_1P_BITKIT_16x2_CORNER": "4f53cda18c2baa0c0354bb5f9a3ecbe5ed12ab4d8e11ba873c2f11161202b945",
    "RM_IHPSG13_1P_BITKIT_16x2_EDGE_LR": "b2727d4e1452fb329f9ce9d80dfde190e8e5bcdaab39196531475440d0c0fad7",
    "RM_IHPSG13_1P_BITKIT_16x2_EDGE_TB": "4f53cda18c2baa0c0354bb5f9a3ecbe5ed12ab4d8e11ba873c2f11161202b945",
    "RM_IHPSG13_1P_BITKIT_16x2_LE_con_corner": "4f53cda18c2baa0c0354bb5f9a3ecbe5ed12ab4d8e11ba873c2f11161202b945",
    "RM_IHPSG13_1P_BITKIT_16x2_LE_con_edge_lr": "4f53cda18c2baa0c0354bb5f9a3ecbe5ed12ab4d8e11ba873c2f11161202b945",
    "RM_IHPSG13_1P_BITKIT_16x2_LE_con_tap_lr": "4f53cda18c2baa0c0354bb5f9a3ecbe5ed12ab4d8e11ba873c2f11161202b945",
    "RM_IHPSG13_1P_BITKIT_16x2_POWER_ramblk": "c98e7a1647aae51d4e9fcb252d0e91d58be47b33e6735c3c69e4d1c30d0374e1",
    "RM_IHPSG13_1P_BITKIT_16x2_POWER_ramtap": "4f53cda18c2baa0c0354bb5f9a3ecbe5ed12ab4d8e11ba873c2f11161202b945",
    "RM_IHPSG13_1P_BITKIT_16x2_SRAM": "0ff2080fdcc17bd1029221b00edf91f8b9af8fed98dc237c5ad0ef7b6f45432e",
    "RM_IHPSG13_1P_BITKIT_16x2_TAP": "4f53cda18c2baa0c0354bb5f9a3ecbe5ed12ab4d8e11ba873c2f11161202b945",
    "RM_IHPSG13_1P_BITKIT_16x2_TAP_LR": "4f53cda18c2baa0c0354bb5f9a3ecbe5ed12ab4d8e11ba873c2f11161202b945",
    "RM_IHPSG13_1P_BITKIT_CELL": "8d9c654a9e043faf1a15fa5e83f5a3a6f07ad58588c8ab2a28a43aab5e078dca",
    "RM_IHPSG13_1P_BITKIT_CELL_2x1": "0a281d81492d872dad71d69c59df01f5443c79e0e22cec688afa9afe162aa448",
    "RM_IHPSG13_1P_BITKIT_CELL_CORNER": "adeafb893b96c599ec0a0a0b1f95a0184f562b30929b736a33154e0e99d93921",
    "RM_IHPSG13_1P_BITKIT_CELL_SUB": "52fcbdf0b974c6c321221f5b4b162a8c07a261f5bdcab73fcd9094c489d84db6",
    "RM_IHPSG13_1P_BITKIT_EDGE_LR": "c28eb260bb82dd4a47f39136ad2ddeac42720b7919a623c3bc1eb0b4bc962e83",
    "RM_IHPSG13_1P_BITKIT_TAP": "d9a0a6002273963f1914b07ff6c19346f598ab9893d8367ea8a43b415326dbc7",
    "RM_IHPSG13_1P_BLDRV": "75cbad07658881996ff34999dfc95de63d12f393753815274b222093f4e3feb9",
    "RM_IHPSG13_1P_COLCTRL2": "2deabcab89995a89b8849464984e798a33b50e4533b982fe6aa22ed9632bad67",
    "RM_IHPSG13_1P_COLCTRL2_end": "35577f22fdf53183a77d8b35dabae73672dd4e09082b0fdf31386d5898e83e3c",
    "RM_IHPSG13_1P_COLDEC2": "d0afd9589c2699a6485d2f215b429e882c5dab80fc75087ad2b6de5d160c6ab0",
    "RM_IHPSG13_1P_COLDRV13X4": "db735e52fe0fa830e98b0b1f492295fff2000766997230ef143b59b8426eb856",
    "RM_IHPSG13_1P_COLDRV13X8": "36c11eddc302b6f2d3f18443db9273cbc59f01417e8c4744da054c70976001c1",
    "RM_IHPSG13_1P_COLDRV13_FILL1": "9dcf887612b00fe7786ae78f97b60d4c2b426e3c3afe87e968cddff4acf349b0",
    "RM_IHPSG13_1P_COLDRV13_FILL1C2": "af60e9e0b947e6ef5672568e65ec2dcb845e837d671832c2248e012814bda264",
    "RM_IHPSG13_1P_COLDRV13_FILL4": "850a28703e85b887ee04bad28ddc495865b956c65e7fa97099ee13dabc48cdfa",
    "RM_IHPSG13_1P_COLDRV13_FILL4C2": "713a9e0203e6c51142e850e546a7d396724105b8ebc2a6b6106e434631b21144",
    "RM_IHPSG13_1P_COLUMN_128": "1c1637760e44331d5cc4c6482c52a5c59c5c717166b4db17e7870b8dfd044c61",
    "RM_IHPSG13_1P_CTRL": "f6d9798e61462ea6756a012820c60d5b7e8e770d00242e8515cb44e3f5c00a4e",
    "RM_IHPSG13_1P_DEC00": "24e0bc5b79b0266277465e582bf626a9a2345ac8c67342091ca350fea6af9bda",
    "RM_IHPSG13_1P_DEC01": "e7bec19fbac6df345605e7a5ffd7b2e88d3a2823d31acef2ab5912425db851af",
    "RM_IHPSG13_1P_DEC02": "984f6f15ce7324aabb09bf8a49fdc70f34f60d9f7c55adeb361a3d88f1fe43ef",
    "RM_IHPSG13_1P_DEC03": "412831685ff38faf3d9d361c3f63d76418988f29ef0a2bd54c0e3031a61d9ffd",
    "RM_IHPSG13_1P_DEC04": "314c02d319f2748927d4b6fa0a92c87c77ed990da6b6b9572981a5f8f6489b8e",
    "RM_IHPSG13_1P_DEC_LE_l0wire": "d58d4a407df696c1f984f75a24f91f94b8ea3985a8353b63200e1ec955f0d600",
    "RM_IHPSG13_1P_DEC_LE_l1empty": "e59c72bbe070eb397234ebfcfd267b5e2f1a5a4c4c593bccfd93b0b12b46b310",
    "RM_IHPSG13_1P_DEC_LE_l1wire": "98f62e94814b07959cdc0deb224656cdbc2f97479d10848fbcee69900fbee4ba",
    "RM_IHPSG13_1P_DEC_LE_l2empty": "49a7b5f4974e89588cc656e2a4d479e1b9d0f48418fd8fd882cad3294ddb2834",
    "RM_IHPSG13_1P_DEC_LE_tap": "41e96ffe36ad18928a994018bd189f95bc48d5e0307c62efd2cfa6d772e5cea7",
    "RM_IHPSG13_1P_DLY_2": "ef0c8cdb47cfeae446df73fc337b171953f72a9ade423d77f3521ddc90e6a656",
    "RM_IHPSG13_1P_DLY_MUX": "83de0334ec32e7b0562c4a8422883e613342dbc4b2603b363b552780479df370",
    "RM_IHPSG13_1P_MATRIX_128x128": "47a8b5c37298f6c330527251c49a2ce07520d20d7a48237e303d37851c71c96b",
    "RM_IHPSG13_1P_MATRIX_128x64": "4f444c258a8d339c350a3a4cfe81b4d6bfffc62aa14990f1a53c74175cec7fc2",
    "RM_IHPSG13_1P_ROWDEC0": "49e566874df58d4a335f9bd49e233a147b02f5233f1bc468da27ad60f2675094",
    "RM_IHPSG13_1P_ROWDEC7": "ff3abe238ae6cd2a11e088673c682b297d858046e087822d9262e55f8f30df98",
    "RM_IHPSG13_1P_ROWREG0": "e6efe779e6655dbefe8e9245ac7b242982fffdfa18a138379ff908bb951e33e6",
    "RM_IHPSG13_1P_ROWREG7": "c20af6aa988df6fcf785a45482b45dcebf2541769a70d2e5bc0e5e9bdd830658",
    "RM_IHPSG13_1P_WLDRV16X4": "30352ed445bbe8994b5e6d7708f2ca6aac062a17dc0b00684714cd5f137c5389",
    "RM_IHPSG13_1P_WLDRV16X4_tap": "806c0fff97de3b837d20285f808400f631b08df994e0a52892330fa7a2fa46a8",
    "RM_IHPSG13_1P_WLDRV16X8": "96babbc9e1f2496dd5378471439f14094e68b90fa268aaa6f210cee644a915dc",
    "RM_IHPSG13_1P_WLDRV16X8_tap": "c69a1bed2e522dcac234832157bcd29d87506da2c8c36c631c2e36b22865804f",
    "RSC_IHPSG13_AND2X2": "e6cc270ffa47f8afcfddaff3eda17aab162e8253db85bf5e6a1cd17443196cb5",
    "RSC_IHPSG13_CBUFX2": "15f98eea9201788d8b999e4887419a2ec00373fdc6bc37012744023516881e66",
    "RSC_IHPSG13_CBUFX4": "1d6375ba3b632a1f5f87387652a2583129b1bd1d39bc140dc9e4ef09ef23741c",
    "RSC_IHPSG13_CBUFX8": "52d91b67f1a692c6ab515c13f866feafb959d2f5be360e9387eac626882acf2b",
    "RSC_IHPSG13_CDLYX1": "d201314f5b8ac69db8db6ec38167afcbaff53a7e7fb7c9f6b78f0499f639f957",
    "RSC_IHPSG13_CDLYX1_DUMMY": "b0501e5fa14062d601f52537aac7708959e4bec56ac1e47256fd7ee1b05ed80b",
    "RSC_IHPSG13_CDLYX2": "c29fc4515ff3ff0900a3e2cbf25c95a820efbe0c4de16d4b9f028eab177b8d66",
    "RSC_IHPSG13_CGATEPX4": "f25be4f577abe4f0673e4e432680265dfa9e9b864231e52b7ae402af2bd8ca2a",
    "RSC_IHPSG13_CINVX2": "ea4f0ae3c842221b7148a23a092389756f55e9e09cc5b843bcd266c0fc7a73a2",
    "RSC_IHPSG13_CINVX4": "665353e39fee58031691e7a43b11b4b5429eacbf654d4acc9ba9277998d2bfbb",
    "RSC_IHPSG13_CINVX4_WN": "cc18953c002a5835160c0804afb09dab2924b63fc741547edefdf7c4dadebaa8",
    "RSC_IHPSG13_CINVX8": "de418d88c2f99747771414ef842d6dd7bf754fe1864fbb96cae42ce5034260b7",
    "RSC_IHPSG13_CNAND2X2": "5991ac3bdba56a55080e5f915129c785eade91b9f2481140d4aeb78e96a82b36",
    "RSC_IHPSG13_DFNQMX2IX1": "fb478f5e8d3d1309b2129c95900e79d83ebe6ac54b48b894657768825ee530af",
    "RSC_IHPSG13_DFNQX2": "4dbc8d9fd592d48b6d2acf7daf7a148568f5e6187d5d25d4a7c0c0199151e32f",
    "RSC_IHPSG13_DFPQD_MSAFFX2N": "5dc51a86f89449bb5a79dd00f164b2a474ea9c95f70068747b83349d379f1e62",
    "RSC_IHPSG13_DFPQD_MSAFFX2N_half": "9533409d255861c59ab19942f8e5d9f59bf8cbaa2b49066c5f998e77eb20d29c",
    "RSC_IHPSG13_FILL1": "b651ae7b711f581dd1bb6cff9f0dfbb4b2e02ec072490a5a8b7cb9d75e579ae9",
    "RSC_IHPSG13_FILL2": "7d77b83f8041648b75b6cba549763672eb0d3a0a80ab240b0b2ef10ba2054096",
    "RSC_IHPSG13_FILLCAP4": "2f59a881602604e91116b2ec08d5cdceb18ea53cbfe514ffd42a0f8b6c0689c4",
    "RSC_IHPSG13_FILLCAP8": "6ce8c1276b6f165d0dc7893ed5cafea2b36f4edcd6a4d49bad43a8b2d8438eee",
    "RSC_IHPSG13_INVX2": "89198f374a087562aa7330fce370d3b44fbc250525aec9ec6b5573e07178671d",
    "RSC_IHPSG13_INVX4": "60d1f10e77d2f294fdb4472d2241df69731dfefdca72eac51ecdec68f146df6a",
    "RSC_IHPSG13_LHPQX2": "70677b6a2d86297138efad70f18c5297e546caaab10fc1749885d787740582f0",
    "RSC_IHPSG13_MX2IX1": "b698a6e76468142c2a12d7d073dbe1457c05367b729299a21e16b4f122de042a",
    "RSC_IHPSG13_MX2X2": "6a0fda749aee772136c0b9d6b8e396c97def898a20684ebb3ca61d487f4e9e9a",
    "RSC_IHPSG13_NAND2X2": "faf4c1abe3cf95a2027b343088eb03029a930f688e5992f2bd7da590df91bf4e",
    "RSC_IHPSG13_NAND3X2": "cdfda576974994e441cf04d316791e2e95346d62cfb0c0edf016f8fe30c61978",
    "RSC_IHPSG13_NOR2X2": "099c86d4ef7e49a1da552885812fb266e361130c939c6f4a7df9c60509cec4dc",
    "RSC_IHPSG13_NOR3X2": "46f52cf508203d8cb7eecda269652058d08425566af1405ec81709c991fc9b5c",
    "RSC_IHPSG13_OA12X1": "b364f57ec33b4c5e543b0b4483a76d05b9bd8de8813a7728365266979c6ca720",
    "RSC_IHPSG13_TIEH": "ce9bd14a95eede3c753425ec7717472567ba0b4e608ab326650980b633ac6973",
    "RSC_IHPSG13_TIEL": "0ffe6a5066de43f2eb7eececa1078e9f86417098d8fd4dd4d61d9ab9126a8785",
    "RSC_IHPSG13_WLDRVX4": "dbf60e92acec2920f936f5c27f1eae85d1c4782a65422da0d81460dd718bac8e",
    "RSC_IHPSG13_WLDRVX8": "a19ce2c0e422fddabce6d346702449a7382234985d1f611c231970d5cbafd0e6",
    "RSC_IHPSG13_XOR2X2": "1eb8fc7f6c07bdce12cbcc901525531b3e07f5917bc06a9cae9489f924836fc4",
    "VIA_M1_Activ_db_0x02835b9b": "ebd1b702480349db9a2fb99460b7f53a6fe4345712b4e988922a751bf293b229",
    "VIA_M1_GatPoly_db_0x0283451d": "960ec7064cb2aa6d2dd88fc95d5c5ff4d5be19135ce46da97a9885fed6bdf0b7",
    "VIA_M2_M1_db_0x0283059b": "ce2d92db4766b7a6e828b097d29eb0c3e6a3f0ba768ce54d234d3c5d97125b82",
    "VIA_M2_M1_db_0x0283059c": "0ba2f03aeed75c552fca031e1aa37e4b1aedffb60319c15d5b7bf16f6cddf908",
    "VIA_M2_M1_db_0x0283059f": "d308bb267b34bcd9fc54b3b3a25289fb547004a3e49877038132959706a53d8e",
    "VIA_M2_M1_db_0x028305a2": "60b04a65e0edf347a4e2096891f75795332f9e6857ef02906d647ea7e31dcad6",
    "VIA_M2_M1_db_0x028305a3": "7e2cda59594be4be9d48bcc8767c89bf0ac366f733d2df210234691cc6f76a21",
    "VIA_M2_M1_db_0x028305a5": "390cdb108f28e2e9cb4b2e644809d1f55392766e0f38b6da48430ef6edbe5f1c",
    "VIA_M2_M1_db_0x02838424": "c2ab9453f87d06aa83334496c9f5e19a20e4645b956489a6a672333eebbf3e14",
    "VIA_M2_M1_db_0x02838425": "d80fab928750ce2bec41be8c8fa41b61bfa283a8cd3a6f8944d5a0afdc385bda",
    "VIA_M2_M1_db_0x0283be9b": "da0837acf60dfedfb70ab51717625be10cd46ae7ffe2054ad87e3e4c45190486",
    "VIA_M2_M1_db_0x0283be9d": "754707e1104f2ea950141cf10ca3838955c2c817d96076665861bd0b2703a509",
    "VIA_M2_M1_db_0x0283bea0": "b1d00351cdd027d47909a9934d8e0c56b2204c54105da49e25ea50f1d60dc4d9",
    "VIA_M2_M1_db_0x0283bea3": "67de3207285fedec2d2de7c21afba39aefae0f24e71ce798b1a77f896e70bf1c",
    "VIA_M2_M1_db_0x0283bea4": "34da2efba14c4959d6ebc6a5424a40f209a3b9c99883fb1d47800edb9b4f7a32",
    "VIA_M2_M1_db_0x0283bea5": "dd428808edf486f17385788e98fef465016c7fd526a56998517647d405adf529",
    "VIA_M2_M1_db_0x0283bea7": "c625f20bf0deaecb587af7c02d4659931b670a1b28f4b723e427cf175f53c032",
    "VIA_M2_M1_db_0x0283beaa": "5923f29b4ee221ab4eaf2eb9c1e75eb53d60f4fe1ad7c0deda89b46eca2eb9a7",
    "VIA_M2_M1_db_0x0283beab": "a49f43e4faa8601e2049169ba5e6fd9554f1d0d096c31a31deb496fdb1b3b291",
    "VIA_M2_M1_db_0x043aed9b": "2b9b1f74953b34141584b05ef7d68a5e5ebb3db1ac07d9339fda07dae1d9f88d",
    "VIA_M2_M1_db_0x043aeda3": "731bd51760496fed88566e297ea3e4fa04b8f44aa7aacd1ee4e6dde46811203d",
    "VIA_M3_M2_db_0x0283059e": "984c6a59f81b4592b8fb9929cec745f4a7d011fe83c4159ed617c541e104d720",
    "VIA_M3_M2_db_0x028305a0": "4ebbe5f85c3d4a664a1a8bb7ce9ea314995c659195cf2ff1efe2499e91b7f4a7",
    "VIA_M3_M2_db_0x028305a1": "efd1106f98cb96178ed6a70946b556faff9a03e68eee43eb9766bdbdd5cfbce0",
    "VIA_M3_M2_db_0x028305a4": "bba827793d6931ab5414ba4d4d6a595ed2a74cb83f1d0f856ce9ad9e7d7f6c42",
    "VIA_M3_M2_db_0x0283701f": "fcbd0c19acd864325031c3163b78b375d37c8a807fd4bc4175364b8587dc6596",
    "VIA_M3_M2_db_0x02838420": "ff805d146ccf1aa2af1177e4dd07c6c7f6d63e2e0246add65c35944f93a35bf3",
    "VIA_M3_M2_db_0x0283959d": "424489170242cc939c90277109caf858b77a56dfce29038206a1442fce4a2814",
    "VIA_M3_M2_db_0x02839d1b": "8649d9e0d2a7ce47da90a569d54e062e6ecc15ab14db43773d002286aceed119",
    "VIA_M3_M2_db_0x02839d1d": "89a673edbfd3cb4f6fc24e626141934a7a63327c307b42b8fc4f4aa043c6187a",
    "VIA_M3_M2_db_0x02839d23": "1313a94224816b2252428dfebef261d8c3520496ba2bf384df39a4edb9f1e61b",
    "VIA_M3_M2_db_0x0283a69d": "7e64fd99fc4a63a4f5081ed91f414de283fba4f4039c38cc3055e92896a6f2ef",
    "VIA_M3_M2_db_0x0283a69f": "b4e5cdb8d997f8f5affd2b460c6ccb773a8e49ba460ff61fb9827968347373a7",
    "VIA_M3_M2_db_0x0283be9e": "e3c005e32737916f2736b87b0a33d1e23774cef527218d284fdddc889cbe4fbe",
    "VIA_M3_M2_db_0x0283be9f": "d17b9128cf3965d4e11f0373bfa78eba57cef6dd6d0fa60df7e60c9e7b8b7cc4",
    "VIA_M3_M2_db_0x0283bea1": "d8bddac9aa013d635d2436e7fda9f7dc6f348b13a11974e37dfd44b6284bf7a4",
    "VIA_M3_M2_db_0x0283bea2": "614736b5442a4dcb3614d00c540ebc618a2da149a86851298db7e3ef1bab24d8",
    "VIA_M3_M2_db_0x0283bea8": "52c0a9ba10e61d34a57807fc7c97175e0a08b1412213ab6f171144ce9dc62dc0",
    "VIA_M3_M2_db_0x0283beac": "54001d4f4f375073c15f711440aa3ccc42ffa29f1308f395c14ab25b42a91ada",
    "VIA_M3_M2_db_0x0283beae": "2860e4fb63e6df4a7c99827d58cdd001ebbec11da174b25514699bd7005fdf29",
    "VIA_M3_M2_db_0x0283beaf": "f73cd6d871eb14698d19d7c29a7d3cc3c44ca9a6f05ee90814bac300e774a329",
    "VIA_M3_M2_db_0x0283beb0": "c4cab4284c9e87e98554b63258f47fe80326ccb6c5fe88aba8e2deb674b4398a",
    "VIA_M3_M2_db_0x0283beb1": "850a833243642559d19dcab36d8095690de45b46206ea5d2a2573e7e1aaa5873",
    "VIA_M3_M2_db_0x0400ab9b": "7e64fd99fc4a63a4f5081ed91f414de283fba4f4039c38cc3055e92896a6f2ef",
    "VIA_M3_M2_db_0x0400ab9c": "658ae37258af3356eb3e8c7f383dfcdd6ec4dcb398b990188156a85f2865ff90",
    "VIA_M3_M2_db_0x0400d39e": "b4e5cdb8d997f8f5affd2b460c6ccb773a8e49ba460ff61fb9827968347373a7",
    "VIA_M3_M2_db_0x0400d91e": "b130f17e1f25cbd97b1a83edaa1b85f04812c58758122e4ecddba40b184f68ba",
    "VIA_M3_M2_db_0x0400d921": "170494286bac1f1c0025de3563509a28ebcbb7e35f54ffd52b9c72d1ec2a71d6",
    "VIA_M3_M2_db_0x043aeda0": "b4a075ff18513c52c2ba5cc7d8022158012436d1631e6b997d9a29205fec2962",
    "VIA_M4_M3_db_0x0283361c": "9f2c4b57106e0511dbb6ee980da8b8319cf0da6c480b54305d93deafaa7472ed",
    "VIA_M4_M3_db_0x02837622": "1e336145a9d27af6dc80da58bdc98776969b646f26d52b07d073255b4dd13757",
    "VIA_M4_M3_db_0x0283a69b": "63db12f4cfe1770190150d5aa4075e4cc5c0de66a36d39fe1cf3eac7e5b31146",
    "VIA_M4_M3_db_0x0283a69e": "295b5733a0662c8d0af02c52f267c64179dcefef9917865e90f0aeba68c0a4df",
    "VIA_M4_M3_db_0x0283bea9": "1e336145a9d27af6dc80da58bdc98776969b646f26d52b07d073255b4dd13757",
    "VIA_Via1_XY": "9a1c85060554b39941487c93713468ddc388df9be65fa2d61000632f7e055a2e",
    "VIA_Via1_YY": "cbe42a81026644c60cad794dc982496db978139a71cbd1ab47f9525846d9cf3f",
    "VIA_Via1_s": "de08c36937eb9f162a43ef84044cec74c10dea7c0c77eef1d9402830c93b17ef",
    "VIA_Via2_YX": "de54c71c675d3702bfe6b95fe27971f22a6197542571d37e0b89147653b0ed0d",
    "VIA_Via2_YY": "86024d262021e081de1b38a42164d11421c8393e161a715ae8086faa71b4348d",
    "VIA_Via3_XX": "d000ab145f613e152748e6352ed82151819515af6e683e609e2716aa42af3c22",
    "VIA_Via3_XY": "053b735471d67b8be47802e0be4038485061e343c18590cad47403dcbf78940e",
    "VIA_Via3_YX": "7d233a2a646d7934206ebbc22e6fb01b33b2586fab5e4d0a1ec9806fe97366fa",
    "VIA_Via4_YX": "45e7b86ad5887bf8c692c00552771ebf185095a37e5f61e43061cdf19c1dcef7",
    "VIA_Via4_YY": "5b07f96b5a566a302938142f8dd12459ca2a7e59bcaa83a523ba7fe7a00f692d",
    "VIA_via1_2_6000_440_1_14_410_410": "343b424c79bd029e3d959b3d7212788532e72e13901182887740507d1e0c0bc6",
    "VIA_via2_3_6000_440_1_14_410_410": "921545d3ba4a893f7f7db75a11b15588e478d61add5d3976b1098599ee6cdeb6",
    "VIA_via3_4_6000_440_1_14_410_410": "3344302d03ef1b9a313f3fa8ba7c7eb947795f7b2edabeb0ad26e4d97216f407",
    "VIA_via4_5_2810_1200_2_6_480_480": "8bac266ffe3c7c5265754664d8752899e22e265380eb80f9babbfc7733f5838c",
    "VIA_via4_5_2810_335_1_7_410_410": "8b25a48688bfcf1899a025ffb794cf89bee9618330c2bf0ceefe7472cc5b82e9",
    "VIA_via4_5_2810_575_1_7_410_410": "8dca215074ca320ecff357cc585ada92405903a69c97a94b71de193da6e6385f",
    "VIA_via4_5_6000_440_1_14_410_410": "b991ca1a6c3fd9419c1dc478a5778d8c0b76b3041dcaa86c830306b2eed6256d",
    "VIA_via5_6_6000_1200_1_6_840_840": "48565d69e45b42ca9ac98f04aaff4fd45a06c885c06bb9e34bb542b5dec81df9",
    "VIA_via5_6_6000_440_1_6_840_840": "36a6a52ad730e4c43b3b8c0d1ead535ed5288b8b2c62fa631db7034d98502147",
    "lvsres_db_0x0283151a": "d98a49629b3634b79b64f6a971dc388e9316e2736f96daa69087c2bba6d364a6",
    "lvsres_db_0x02834b9a": "ed08811fcd1da4b2daa0a54ccffe43789bd78c7ca2589f98c016ee454f494cd3",
    "lvsres_db_0x0283509a": "439106872d7487aa1dace284a3ae498072a1b87f29051ec295353ae2c653ff02",
    "lvsres_db_0x04007e9a": "db6178498db2a60e69b9ff89e6b3a0ea758a4d13b49cd2c8029e16f0de38a87a",
    "lvsres_db_0x0400b71a": "a23ad18e727e3a657feaf50cbb52e07feafccda9168850f8a3e88ff1385a6762",
    "sg13g2_a21o_1": "3d09984d3c50f1f980abce494b3d32d61032b194e2adf3f6d7ad6eb145cd2f8f",
    "sg13g2_a21o_2": "5cdbda673864183794db6f9b77502b9567be767811e492e9774f298ff62e6ea3",
    "sg13g2_a21oi_1": "1b5f61ffa1a829694666fcc1cbb472498e91b824687d8784fbe4a96943cf53dd",
    "sg13g2_a21oi_2": "724e9127e910e11c513888e5a4d77e0feab32d7fad53e474312c789a31ee5f87",
    "sg13g2_a221oi_1": "13f69a87441464b2c4908e5d309ec0a34f131719488d36faa408dfb51d55ab98",
    "sg13g2_a22oi_1": "ed943d2d3d741935ef40198a64830d4d8f55329eccb353b52822532dd53e8f0d",
    "sg13g2_and2_1": "dd0da94fdaa1fa86e4a36c05b18e5081a8f83af572bbb9a5728e11ca57328546",
    "sg13g2_and2_2": "74882432a206677a994b06529e807ea701af74884e9ee8c619361dc3ce4b9516",
    "sg13g2_and3_1": "45cc7672a5a9ecd268a244eb2f819820212684c2189581a5eac9e48eba2d8ca3",
    "sg13g2_and3_2": "3084fed92cba945ebf46c0c4d785fdec1fd02172314e90bfaa11479859ecc47f",
    "sg13g2_and4_1": "204ccdbdfedf4067cf3bc88df41284555c2b5989df49c0efdb4146202bf30565",
    "sg13g2_and4_2": "ee1e439a54333ff98fe13968680cbda3884f55d1717cc258636a2f2cfba96c41",
    "sg13g2_antennanp": "2ffb27771e1a331509ee0e86207091f4547f0560a0d59b15599ef7f3614b34bf",
    "sg13g2_buf_1": "f89510396950af31d7f1ac463a4f8e52ad0110421b4678dee1e1afca010c7094",
    "sg13g2_buf_16": "8609c188ee54297e08d6a190ddd8688c5e5b3b08bd8a5f3eb4a3d1acf755da16",
    "sg13g2_buf_2": "7a86c2ab84638235bdaa82ecda91dcfc770b744dd27b0f3847626bea030e04ff",
    "sg13g2_buf_4": "a20eabdfcae29b4e90e7a599356df22b967501156c4e9b67b741acbb33ea4dc6",
    "sg13g2_buf_8": "a7ee264842e07a0c362562df64b2e6f315c4e4261e4e2a1bb381d274609b8efe",
    "sg13g2_decap_4": "d235cc0e1613665734d5a03da9cc60d21174571c138c960e7e56a90a380c664f",
    "sg13g2_decap_8": "7a191292e6166da85b226730a6923d52fdd50ac01fb400dcb0416382488f5b42",
    "sg13g2_dlygate4sd1_1": "8299b71533818a2ea8f7cfe561e0a3aeef988f6e0367052224f42460acc29541",
    "sg13g2_dlygate4sd2_1": "49113d47622b2e658fd84c614200531faade2ea997009dc5e39381eb4cb7d835",
    "sg13g2_dlygate4sd3_1": "35dca2b5b2b1f92ecb3b2d971cf9899e0389ab6797c2b596b989fb56267851d8",
    "sg13g2_fill_1": "036a4c5f16fe5b552ed3550b42582f2422ae32faab8f442f96d65f4a16184774",
    "sg13g2_fill_2": "08aef456931f97ef23b1c66c1a4b9d6b4c86013b106e58f36626c04e7e9ef708",
    "sg13g2_fill_4": "b61f1947d6615a930874bdcde778bb22abf4280bdcf7a026a42024a2a59f68bd",
    "sg13g2_fill_8": "da52dcd6cdb420d0b487d9f340a8ef499adde07074f02656b84d1b868ba1c6f0",
    "sg13g2_inv_1": "314f4ef02cc3652ba2b7a0c3ed98c0085a31a180aad8688886c8c3140aeac798",
    "sg13g2_inv_16": "377ba514b70cd656640d00a578d7cb5aef46ed4a562cd306a02fc2f24205f73b",
    "sg13g2_inv_2": "b7c077a126fd4e902a71456e05c7e3fe8d35e5dc25f355c81c662eb03508d832",
    "sg13g2_inv_4": "325aeaf59b854a08aab0b35b6d0c48b8068b6a2c3fbce1fc8cabde9dfd70f793",
    "sg13g2_inv_8": "587ab68fe416897a6d46c8d671dfee46bc16db86c91d20dcbb7742879023eca3",
    "sg13g2_mux2_1": "6ff91ceb74d82e1286dac7fd7197841e05069ba257e5efee2b8c69ce1408a563",
    "sg13g2_nand2_1": "9ee2b8348347f6e0621a5f644dc6ed743e955c2e581439a1e0cb259756a58be1",
    "sg13g2_nand2_2": "18e5130f4cb05486c1026b6dde66c27a9c17e626c8aac4b7a3e1d577b0d23357",
    "sg13g2_nand2b_1": "2b09f6ba82c88f2e4daa0e921024dc6269b33fc9589f713a5f91a035b70307ce",
    "sg13g2_nand2b_2": "db9f8469a9f6e657fb77d435475c7ff28f25a62c83867a58d9afbc2109ee35dd",
    "sg13g2_nand3_1": "1abd66ed1cc933da0752c8ef8303dd8ec5a1875fdd364d3d2abee84a8210047e",
    "sg13g2_nand3b_1": "3bc06dc973f232e429f0fc8383ab6ae612af8ec54d19a7894a14042b91417db3",
    "sg13g2_nand4_1": "7c0ede94921891aaf0675c028780333cf5142a541c940a9f1100d25dcdc57dc7",
    "sg13g2_nor2_1": "b1ce8fb3aff06cd78099873f0836533fde25d24aba2e06096853c038c44d6a83",
    "sg13g2_nor2_2": "17af7f6cf06463ef4a8e3c807287084a1d386137960b92ff6c6b244ca7570813",
    "sg13g2_nor2b_1": "fa7be6a6e79debf98af2153d9ec43a9513ce00000c66d0624f84351fa1b163e6",
    "sg13g2_nor2b_2": "9a252a887ff636aa77f0345de5dca11058a3a9e896ab96d38e5583b48060accd",
    "sg13g2_nor3_1": "5ecfcacbc5d256d55a5c1d430fbd59a1c3a976f5a03b6cee93a2f53f7306a0e6",
    "sg13g2_nor3_2": "192e05a1557552d1048a3b85d3f2756589df386f9979746bf921e2ab55fff876",
    "sg13g2_nor4_1": "e0f4224160121f76324d80f2eef4f3efa50861af146aae14b101389fcbad12be",
    "sg13g2_o21ai_1": "0646f74d1e7439f6de208fa505022f9f2259cf14a42d3c55e9767b41d3bf43ce",
    "sg13g2_or2_1": "061f021e359c8cd54e1c6a09afc0566afddaa75184fd7be7e4c629a740ab3f3e",
    "sg13g2_or2_2": "ef1998b650eb18c7c0929b315c268194134b6d9e42c347f492f08704b765fb75",
    "sg13g2_or3_1": "30f4ef5ce8f05c9ec198432d798cbd1f39c37ecd84ba2c350991ff19db5a8868",
    "sg13g2_or3_2": "c8f7be5a7755e3a80319ecbf6d2b664d3586398bd95a0b5c36c2d552be095061",
    "sg13g2_or4_1": "cfcc85cb179c6fdeaf51386069e291d0bc24a1dcc26910d83aa0ab98656928fa",
    "sg13g2_sdfrbpq_1": "e4cb39c16bfe52b64a09a73525020e7cae05b409a42f825f6b16e848c334bda7",
    "sg13g2_sdfrbpq_2": "b02b3fdcae9ec52f46d11b2d4cce848a092f6f01498355044a0fc6542519b7c1",
    "sg13g2_slgcp_1": "74e533bf3fc535d90698b27cf45706b15667447350b29caa9ecd85916a799bb0",
    "sg13g2_tiehi": "55d48dee4cc078fd821fce381fd1515c6ff40f420029c6d0690f21c61728d6b4",
    "sg13g2_tielo": "08630aaf8b3d48f7b90abffa3c027ef83a2f3b6679b541cc9ec8273725e3d21a",
    "sg13g2_xnor2_1": "f985c2a9e7afc9641b830ea06e0e4c6cf96daecf5b3161a6b5ae5e8a8760fb35",
    "sg13g2_xor2_1": "b0b8093a3a4f62afa9b02d5e2c4fe64703a1dc4c862fff1a78cc6c7576379385"
   }
  }
 }
}

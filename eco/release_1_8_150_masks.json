{
 "generated": "written by scripts/compare_masks.py --write-digest (make release-150-digest), not edited by hand",
 "source": "release 1.8, the 150 MHz grade's GDS built from commit 3a83e5a, read from /work/main/build/flow/results/ihp-sg13g2/iseo_tcn/grade150/6_final.gds",
 "layouts": {
  "grade150": {
   "top": "iseo_tcn",
   "dbu": 0.001,
   "layers": {
    "Metal1.drawing 8/0": {
     "shapes": 114263,
     "sha256": "ae079d106ef7ebd405e48e51105a0fd3f99e50e441cc8600e4f88860bb5f9bf4"
    },
    "Metal2.drawing 10/0": {
     "shapes": 376508,
     "sha256": "49f89bde7d92653a00bbae81ca54f8e54e5de83b9f7bb81a4ec4caee49308c0b"
    },
    "Metal2.pin 10/2": {
     "shapes": 136,
     "sha256": "1a287744bc447b97f942ee25fff7cb615be99f02820bb58631bee307e420227a"
    },
    "Metal2.text 10/25": {
     "shapes": 136,
     "sha256": "70ae7735b9e8fde9155083c1296383994c09cdd7dc3bbd49d76aef14ffb80f30"
    },
    "Via1.drawing 19/0": {
     "shapes": 163718,
     "sha256": "58ce70db2bb4b7aa8df1cdca2ccf0d9d242ed975cf6add8a3b69d07f491e2651"
    },
    "Via2.drawing 29/0": {
     "shapes": 152940,
     "sha256": "029b56bdd22209ae706cce72d6826cf842e9ac57f284c0abcee93d9070a56e6e"
    },
    "Metal3.drawing 30/0": {
     "shapes": 219439,
     "sha256": "51eca5855de899f53863669626c4babf2b77f615e799af77ec0978e6ee4c2143"
    },
    "Metal3.pin 30/2": {
     "shapes": 69,
     "sha256": "748161679ec514a247139f14b2902f6e33a438ce92f57316ecf054b4bbc2797a"
    },
    "Metal3.text 30/25": {
     "shapes": 69,
     "sha256": "acf5fb78c6b7fb6734f8d19436fa4c09b767a9906f73caae56c9f73c3e0fbaf4"
    },
    "Via3.drawing 49/0": {
     "shapes": 79284,
     "sha256": "e8219b267bc3a87c29a4552535894045208e8b5e1b7e040dc1658e33ef524c6a"
    },
    "Metal4.drawing 50/0": {
     "shapes": 81321,
     "sha256": "c7e579e245d010e2ca8b098fd960847e037c1c3b55010ba0da4284570a281e81"
    },
    "Via4.drawing 66/0": {
     "shapes": 124701,
     "sha256": "262cccae22e4e6ea6b282f5af3b95cf5db8ef79eb685b5b884101750393c39f2"
    },
    "Metal5.drawing 67/0": {
     "shapes": 45784,
     "sha256": "fe09abd9564824a990434fe2c48bc2372de6b37220f7658b1a6c22fddf0aedc2"
    },
    "TopVia1.drawing 125/0": {
     "shapes": 28810,
     "sha256": "49c29244a347d6dab6efce969bbb49947162921a06400fcfdde717f4b20e7272"
    },
    "TopMetal1.drawing 126/0": {
     "shapes": 4899,
     "sha256": "d50b6a7fc4b65bb367bebf85bbd082a85da94738316547ae5d49ed5bbd5cb710"
    },
    "TopMetal1.pin 126/2": {
     "shapes": 32,
     "sha256": "007f92a99f4b81e41e7850947ea69986cbee56b834348c6919b7903f7fefba58"
    },
    "TopMetal1.text 126/25": {
     "shapes": 2,
     "sha256": "ff5626f9d8fbe17e95d23c950a7c26c73d3e6d3ec988eb31a2637f6d1bb46eab"
    },
    "prBoundary.boundary 189/4": {
     "shapes": 1,
     "sha256": "9acfd0bb784f89bdcd10a85f1f53f4315429efeabc3bba6a509faa0a431a33d2"
    }
   },
   "instances": {
    "count": 105248,
    "sha256": "f00c3ff9521ba8fe3f336ae1929e2dfd3e7f9f1625078f980544d87ba35194da"
   },
   "vias": {
    "count": 273162,
    "sha256": "a2da67977db2cc1646d87676d6bc39ac2b8d93403ed1089d88e9b50a61204c50"
   },
   "cells": {
    "M1_GatPoly_CDNS_7564820148278": "4ccf2e08854608db78bd5bacd10ad8f6ea119f5bc353610712b6fd1c808ba87b",
    "M2_M1_CDNS_756482014820": "1bd1a5b77ea53b27ff211e994aa7039b53bd944adcf474b565782ce2aee4ce80",
    "M2_M1_CDNS_7564820148220": "099bb287b7c6ed77b73a2b554365b663a1d0b0ee3475227d6bd62a12de7419a1",
    "M2_M1_CDNS_7564820148221": "f910cba5658aa2da18c640dc824454f957e340f579aa4cefee79d83c8667659e",
    "M2_M1_CDNS_7564820148228": "77a70e5888098041efe0749acdc7759454a53cd5aff289305b792022e83476fc",
    "M2_M1_CDNS_7564820148234": "0bcb80ed7b212c7e94dbd8570786b54ce9a85e1314508e737f744cb6ee34be73",
    "M2_M1_CDNS_7564820148236": "7b4ab961132e7d5a04762c8bf540c9f7f31cc55bb0eac969fc67d4204de12b91",
    "M2_M1_CDNS_7564820148238": "c1274c7f7aa4bdcf1108a0d4395ea817a24853672c807f9dadc1f38b9af7b6e8",
    "M2_M1_CDNS_7564820148240": "493e4b96a25d3d9e26d43f249ed1c8ea17b573e076f0bc95824fc8ce52e2ee75",
    "M2_M1_CDNS_7564820148249": "b713c73ac5eef32dc11a509185cc7c00be634f895a6c790fcbd4fd1cf2a5a08e",
    "M2_M1_CDNS_7564820148251": "83ee103afe511daec1d33b4c1621caa87b3d62a55fedad0e75dba2c0de09b957",
    "M2_M1_CDNS_7564820148265": "ae4d160e48775caf1466b187f92eedbe2edd765bed35358636f80a4a4bd5b83c",
    "M2_M1_CDNS_7564820148269": "6f49c258a2100b666953b87203c6690ad0b2ecb723a97822a71644ee7d931ad9",
    "M2_M1_CDNS_7564820148274": "a4359dd8ceab4bd7fb3b5eb18b6eaba47532e9f0e86c879a36df0d3ca5aa8cf9",
    "M2_M1_CDNS_756482014828": "dcd769076daa8ef1eff54e1ecc0e46d1954d504c8525da768293553ceb2769d6",
    "M3_M2_CDNS_7564820148210": "c10e17549b2c7e85f253df2a335dcd39cc4e8d4f8070d47c265520b9f3655b76",
    "M3_M2_CDNS_7564820148214": "8a91ee75f0dc2429b647b9684d9048c0c09ba686237f1821f340f5ce1a4a049c",
    "M3_M2_CDNS_7564820148216": "81a0ccc74920a796e242b67aa78b93a4489fa4720e8899951f1a359b2a1e297f",
    "M3_M2_CDNS_756482014822": "c8e8aeff58f5fa5bac7e96d65bcb66ec73a64e3f419bb5d88bf13b5641ad7226",
    "M3_M2_CDNS_756482014823": "ebb3454555c39037dd512b2c98e75da60cd18890fd7f2a9f3d994e9d5cb4c178",
    "M3_M2_CDNS_7564820148233": "cd6e2887108650a2f7a495f2d7a8e08d0360ce8b9298b9a4952b63b2b69e7b09",
    "M3_M2_CDNS_7564820148235": "146a697953d228ddd61b886a63eb476aa2065d5c1293d355695cd4c2be0b7d75",
    "M3_M2_CDNS_7564820148237": "89b87b3fee84771e1becf7a051ca78b1d85b4d0c1993a661af73cb915755396e",
    "M3_M2_CDNS_7564820148239": "80bdb9baafbc6e979eebffa1f9748739e853cfe17b90b92fc18cad415082bc0b",
    "M3_M2_CDNS_7564820148243": "9994acca7f1150e3d978840b8301329498523bd23562c293e7f7a831dabd01b0",
    "M3_M2_CDNS_7564820148244": "e7c8259d4fcc656192f4f2c21ebd6bb2ff988521312546107b2cfcae315c7c10",
    "M3_M2_CDNS_756482014825": "7ebfff2756ba5aecb047f1dc9c8ad56c9492bde47e61d3ae0a938ad0d5d6dc23",
    "M3_M2_CDNS_7564820148252": "5c6ae019b44b1796e1c45d0d057f4a18e96267132c8f2986bb9fff4da127b433",
    "M3_M2_CDNS_7564820148258": "81df1288f3fe36cc4cc2375c42c1b1b8dff2bd91592a789a980c12d39528c8fc",
    "M3_M2_CDNS_7564820148260": "a1b8cca57a970ecb6c3c5e3c1f6b08454cd455a81792a12933924d5e6c8e5a3a",
    "M3_M2_CDNS_7564820148264": "36d8258299ab142988b135f55039f4a3690d644ffe97cc106dae92e45db182d7",
    "M3_M2_CDNS_7564820148266": "5e14e0996ecf4bb8bfac00d9c87c6eba2afbc30fa66f841af9b8b45131c7a4a9",
    "M3_M2_CDNS_7564820148267": "a50dd7613727bfd1b072e1db41a762d166aec70604ce8f82076193142c51a2bc",
    "M3_M2_CDNS_7564820148268": "f9bf0fafb5432867e75fa82fee44a6eb264879c2a7189fec89646c416ac32730",
    "M3_M2_CDNS_7564820148270": "48af56a2a83f7c658447d08b727c70660b1b5bdab67e4dacc5b406491da80998",
    "M3_M2_CDNS_7564820148273": "a65d15e24cbffb32051e6a760f31f20f1afc3e35c4ac260a0887ebc56a6c12b0",
    "M3_M2_CDNS_756482014829": "88c0cf054966a01d0bd71996a6700b4c3b276cc33edd2baebe3f23f903974b52",
    "RM_IHPSG13_1P_512x64_c2_bm_bist": "cc993abb4df417566fe10294701756302a66cae96b915dede79e9288e827015b",
    "RM_IHPSG13_1P_BITKIT_16x2_CORNER": "4f53cda18c2baa0c0354bb5f9a3ecbe5ed12ab4d8e11ba873c2f11161202b945",
    "RM_IHPSG13_1P_BITKIT_16x2_EDGE_LR": "043a0c586b19bff17da2bcc43df92ab54960a5ddedc98e401885c02ecf65177f",
    "RM_IHPSG13_1P_BITKIT_16x2_EDGE_TB": "4f53cda18c2baa0c0354bb5f9a3ecbe5ed12ab4d8e11ba873c2f11161202b945",
    "RM_IHPSG13_1P_BITKIT_16x2_LE_con_corner": "4f53cda18c2baa0c0354bb5f9a3ecbe5ed12ab4d8e11ba873c2f11161202b945",
    "RM_IHPSG13_1P_BITKIT_16x2_LE_con_edge_lr": "4f53cda18c2baa0c0354bb5f9a3ecbe5ed12ab4d8e11ba873c2f11161202b945",
    "RM_IHPSG13_1P_BITKIT_16x2_LE_con_tap_lr": "4f53cda18c2baa0c0354bb5f9a3ecbe5ed12ab4d8e11ba873c2f11161202b945",
    "RM_IHPSG13_1P_BITKIT_16x2_POWER_ramblk": "edf0a169e7dc01ff9eca5120b13fe60207f02fdd8228d189279cb9a2b11bb44f",
    "RM_IHPSG13_1P_BITKIT_16x2_POWER_ramtap": "4f53cda18c2baa0c0354bb5f9a3ecbe5ed12ab4d8e11ba873c2f11161202b945",
    "RM_IHPSG13_1P_BITKIT_16x2_SRAM": "a81952905d94c8386bdff0e53d9cd304aa16e3deb6d14d2b0788fe0c6825b75f",
    "RM_IHPSG13_1P_BITKIT_16x2_TAP": "4f53cda18c2baa0c0354bb5f9a3ecbe5ed12ab4d8e11ba873c2f11161202b945",
    "RM_IHPSG13_1P_BITKIT_16x2_TAP_LR": "4f53cda18c2baa0c0354bb5f9a3ecbe5ed12ab4d8e11ba873c2f11161202b945",
    "RM_IHPSG13_1P_BITKIT_CELL": "ce4ba99b2b875252d726574b659dbe1227e521eabb97c0a67a0643c790a3de67",
    "RM_IHPSG13_1P_BITKIT_CELL_2x1": "057cc8e2a6ac1f901bfe83322a0069882b38c033028fdecf967a7eb0fbc6c90c",
    "RM_IHPSG13_1P_BITKIT_CELL_CORNER": "880b11b8f6f071e7ba708cbec854f9272c8cec082db457ba5e4499a835ce3fd3",
    "RM_IHPSG13_1P_BITKIT_CELL_SUB": "a5781424759735057d2af8a1daef5e79db793928058cc2273232c7d04f7f25b0",
    "RM_IHPSG13_1P_BITKIT_EDGE_LR": "ff5cb141f8e9d14c011b5ade59fb2e338b0f74eb04928a186b74f17523e8c852",
    "RM_IHPSG13_1P_BITKIT_TAP": "a760fb88670d04d2ad9ce339dca001dd195d52cad5e185ca72e476c0c8373977",
    "RM_IHPSG13_1P_BLDRV": "2a0a72c0ad30053b5a3baa06456e0b2f07797fe91a4e59beceece4fafd788b40",
    "RM_IHPSG13_1P_COLCTRL2": "773326cbbca5e613e3e325aec8759cca9f07218314026187ef212f630622d02c",
    "RM_IHPSG13_1P_COLCTRL2_end": "b6255d91d52dcab798043059e4917a69e3c7bc4b8a4dc682e6e50437dc050aae",
    "RM_IHPSG13_1P_COLDEC2": "2c57a9637a27c9963c0c9295024c8b000971dc8f366fba701304bc0b60cf4b6f",
    "RM_IHPSG13_1P_COLDRV13X8": "36c11eddc302b6f2d3f18443db9273cbc59f01417e8c4744da054c70976001c1",
    "RM_IHPSG13_1P_COLDRV13_FILL1C2": "f0622487f722ee550d5e9a7d441e6124772c6dfbc7994423ec30d1914ad014ad",
    "RM_IHPSG13_1P_COLDRV13_FILL4": "0f782cf9a86d22af23cae1ad75bc04d2b555b3de5d8fd720ba196a144e3483a9",
    "RM_IHPSG13_1P_COLDRV13_FILL4C2": "148c504f0e87ecfdc4c1496f7c4343611278785aef6da62365e025b8e4785945",
    "RM_IHPSG13_1P_COLUMN_128": "1c1637760e44331d5cc4c6482c52a5c59c5c717166b4db17e7870b8dfd044c61",
    "RM_IHPSG13_1P_CTRL": "6adf5bdb8eacee9b2216139deb1071738c9d7065fdc9873b61870c3f2ae960e5",
    "RM_IHPSG13_1P_DEC00": "32046b36e33a69f3c2f0d82155185bba9eba274ea251197623fec46679d3d595",
    "RM_IHPSG13_1P_DEC01": "60d4e61755ad19492ebd088da31c24fe0686d8da4a98fc1a1bdffd7b47b3ed80",
    "RM_IHPSG13_1P_DEC02": "78b75464174475b957b97913701d7239296305e882c42a9e6247bfc6e7f29bfd",
    "RM_IHPSG13_1P_DEC03": "0647ce2f160a04d7621ec84a4a5ad18d8cbbcf82773672e8ed1c1faf22d6ec51",
    "RM_IHPSG13_1P_DEC04": "feb692d8033adf9d6dc98fd0de01511ebd059adf053366da85b43d5b6bd6c077",
    "RM_IHPSG13_1P_DEC_LE_l0wire": "b1a16a71460904043c729272caa1a9b8b04d414e515c5ccdf8e09e459194f24b",
    "RM_IHPSG13_1P_DEC_LE_l1empty": "8f8d98f16cc30c16e4acc3e1e661cbbb7cc5f0eb6e3894ace20b2eb9c958e24e",
    "RM_IHPSG13_1P_DEC_LE_l1wire": "f08c55bc05c2a75ba0e8a8fc4848f1c0644172f20bd5f0f826d0edcc8c9e0ca2",
    "RM_IHPSG13_1P_DEC_LE_l2empty": "5f05f7f573664f4119cb77f407f6c43730eb14a8704b8f9efa521e54ebb9a56f",
    "RM_IHPSG13_1P_DEC_LE_tap": "8bdd560f6b3bee9696e317361cf50a1d56badab44a64c8121077209eff33c85a",
    "RM_IHPSG13_1P_DLY_2": "e0e3252ac02e32961039a6def427baf394906220ae7bf588f9df004150dac3dc",
    "RM_IHPSG13_1P_DLY_MUX": "05303cacd13d1885909fa9913f635f85a299905014abd92ed764b460d9c99bcc",
    "RM_IHPSG13_1P_MATRIX_128x128": "47a8b5c37298f6c330527251c49a2ce07520d20d7a48237e303d37851c71c96b",
    "RM_IHPSG13_1P_ROWDEC0": "ae5a12f0fb53b9b0b2e68410a0a92c9aaf0c06d10a974701a5a87d73589a8d33",
    "RM_IHPSG13_1P_ROWDEC7": "7c25085178f7189518c72be3089920e39756058c64432aa6555065f8e68d92b2",
    "RM_IHPSG13_1P_ROWREG0": "28fd380c1e7ad39b8d3a74268dd25fc1198a0a58916af3300808e16e18fa19c5",
    "RM_IHPSG13_1P_ROWREG7": "a349fcd5b159e79ffce8f11da14257f8023475de14c2b977a537541e54a98396",
    "RM_IHPSG13_1P_WLDRV16X8": "96babbc9e1f2496dd5378471439f14094e68b90fa268aaa6f210cee644a915dc",
    "RM_IHPSG13_1P_WLDRV16X8_tap": "c69a1bed2e522dcac234832157bcd29d87506da2c8c36c631c2e36b22865804f",
    "RM_IHPSG13_2P_512x32_c2_bm_bist": "60149554fc407bf7e172056599aed1f7e8a6e4c0496f923d971f29b577d79dfe",
    "RM_IHPSG13_2P_BITKIT_16x2_CORNER": "4f53cda18c2baa0c0354bb5f9a3ecbe5ed12ab4d8e11ba873c2f11161202b945",
    "RM_IHPSG13_2P_BITKIT_16x2_EDGE_LR": "da5cdb89ec3dd110f41899c10d275b29f7462d814d63c7168f670a43eb11202e",
    "RM_IHPSG13_2P_BITKIT_16x2_EDGE_TB": "4f53cda18c2baa0c0354bb5f9a3ecbe5ed12ab4d8e11ba873c2f11161202b945",
    "RM_IHPSG13_2P_BITKIT_16x2_LE_con_corner": "4f53cda18c2baa0c0354bb5f9a3ecbe5ed12ab4d8e11ba873c2f11161202b945",
    "RM_IHPSG13_2P_BITKIT_16x2_LE_con_edge_lr": "4f53cda18c2baa0c0354bb5f9a3ecbe5ed12ab4d8e11ba873c2f11161202b945",
    "RM_IHPSG13_2P_BITKIT_16x2_LE_con_tap_lr": "4f53cda18c2baa0c0354bb5f9a3ecbe5ed12ab4d8e11ba873c2f11161202b945",
    "RM_IHPSG13_2P_BITKIT_16x2_POWER_ramblk": "2b0e5be4bfea917f120a791d45b6397f6b5a984a2c79fb5c4af689b77495351a",
    "RM_IHPSG13_2P_BITKIT_16x2_POWER_ramtap": "4f53cda18c2baa0c0354bb5f9a3ecbe5ed12ab4d8e11ba873c2f11161202b945",
    "RM_IHPSG13_2P_BITKIT_16x2_SRAM": "00cb6724dead76003af2f7778d808ab30d1b0323e1da9110134b65d047a2169b",
    "RM_IHPSG13_2P_BITKIT_16x2_TAP": "4f53cda18c2baa0c0354bb5f9a3ecbe5ed12ab4d8e11ba873c2f11161202b945",
    "RM_IHPSG13_2P_BITKIT_16x2_TAP_LR": "4f53cda18c2baa0c0354bb5f9a3ecbe5ed12ab4d8e11ba873c2f11161202b945",
    "RM_IHPSG13_2P_BITKIT_CELL": "43043897952bfd979b7fca21c66420d777f36fdc75c142502cf36c4c39e36288",
    "RM_IHPSG13_2P_BITKIT_CELL_SUB": "c6bae044def943d82c40eaa8fdd0c34e41a6dd4901366b5869c140fa7400ee30",
    "RM_IHPSG13_2P_BITKIT_CORNER": "3d074e5174ed355863821f1c12a0d811b4ce4fa00bc5c1a61f413ed8a56b4133",
    "RM_IHPSG13_2P_BITKIT_EDGE_LR": "02a429ed64983330abd3f66782fac4ef03d85634b2e13ed95ca4cafac1da305b",
    "RM_IHPSG13_2P_BITKIT_TAP": "e52a969ba7eb59addc2af4992c67afa1d8f70138b0c82f694fa93d6ea823931c",
    "RM_IHPSG13_2P_BLDRV": "99763b2228c4280e71dfc00edbad2c3c88eda69290c0244a06cde66390e53b9d",
    "RM_IHPSG13_2P_BLDRV_CORE": "7c0a247a8c37b336d336024c7c7ae061403d3a5e51fb69a3e7e59adaad84a0ea",
    "RM_IHPSG13_2P_COLCTRL2": "a477087c504a50516e97a3d9b48a7308a710c020635bb5efcb7f4ec809b51f26",
    "RM_IHPSG13_2P_COLCTRL2_end": "d2871aab278355bccdc4d2684210b55ba06a3e733a925ba9aa712d6834391657",
    "RM_IHPSG13_2P_COLDEC2": "0c6d2bf28a72f869a7cfdec94adec328f0aa746a203be0e058ff93274e041b4b",
    "RM_IHPSG13_2P_COLDEC2_AB": "aa5a354c736f12e43215de0cbf7f4cb2ee0911d5af52d37b9d0a2d1aa4dda695",
    "RM_IHPSG13_2P_COLDRV13X4_AB": "6f23225d52c9dd0a87564575ea43f068be3cd449b42a1483da1c63e8ffa1a2f0",
    "RM_IHPSG13_2P_COLDRV13_END": "d6ce490a161e47d16b4ec023b1cf71915424f4469ec6a1274042e40ba14c0b56",
    "RM_IHPSG13_2P_COLDRV13_FILL1": "cb1cd509f3b649b95d3545133bd8bbe823b1e52b61ada3907473c479860a4b83",
    "RM_IHPSG13_2P_COLDRV13_FILL1C2": "3f51de4b4eaf947eeb1549e0e51977d98e312e393d3d9756bd168d08319b1d8c",
    "RM_IHPSG13_2P_COLDRV13_FILL4": "3af6d5fb39fc93302e2e1fa9bb4b35a39bd4667f5bc9c81779e2ba8639ee6950",
    "RM_IHPSG13_2P_COLDRV13_FILL4C2": "fff0090f5e3639f607b4213ce0791d92bc76f2035a48791d8c5f17afd38d4f26",
    "RM_IHPSG13_2P_COLUMN_128": "27bf58aba719cb3bb68500898178f2fac144cffe0eead7a302159f07f9920695",
    "RM_IHPSG13_2P_CTRL": "ef16723adadcc641ee3cd83e4b98849f5603401cfbb6b5e5372f38b676b7a1f3",
    "RM_IHPSG13_2P_CTRL_AB": "59b91a0d0206a07e0ff17da9ca9439095b7c6497d1444c0a5c04d934044c4e1f",
    "RM_IHPSG13_2P_DEC00": "8b2ff31d2a8068665b4b5d26dde7cd576a733b9e8e885cbed07e11d57aeb3f58",
    "RM_IHPSG13_2P_DEC01": "fa7e197fd2c2444139a480135059cdcc9e0d4b675edb19fcc9ed224c7d90082d",
    "RM_IHPSG13_2P_DEC02": "abb1f4c376255fbf807686ebef6eb3aad21d0c9ddfcbae894032c407b7cb989a",
    "RM_IHPSG13_2P_DEC03": "393d0f3f65258a6e48aa8810f0650a7dc6ddac7e3f82ae4530d2f87bc0a1854b",
    "RM_IHPSG13_2P_DEC04": "0c52093527eff81355199421bbf2f1e59f2f864cb3c7051904ef71ab911b3a4d",
    "RM_IHPSG13_2P_DEC_LE_l0wire": "9979648ff3d590b531ec759a6afc8e513ad19a6c8cc8749561c5ac9798761d97",
    "RM_IHPSG13_2P_DEC_LE_l1empty": "1d59a4bf709c0dce96f214e299b491865b705677c352a50c964e637974a33298",
    "RM_IHPSG13_2P_DEC_LE_l1wire": "d9444b567b2d66387c1a555a34984144ef2f0c52c4335dc4c8f25fe122fcb452",
    "RM_IHPSG13_2P_DEC_LE_l2empty": "1a0d7521f6fc62c605dbd27abbafa08066e486079bffa4cd099f2b18400446f2",
    "RM_IHPSG13_2P_DEC_LE_tap": "73aca0521ec7e4f23dede9a01fb56d572d7efd4236d784bd8ad5ee17a0aaf239",
    "RM_IHPSG13_2P_DLY_2": "241660763bcac5ac9f9b64df91f00f496e5fdc9744136ae4dd1f0ddc08d288ed",
    "RM_IHPSG13_2P_DLY_MUX": "948181ec241d75bf4b682b3fc2dff7ffee209950663483fdf6ebe41769ccf771",
    "RM_IHPSG13_2P_MATRIX_128x64": "5f056087b6e8acf8fd7e2de57587a6993ef94af9bed95b57e090f141fb8df4f7",
    "RM_IHPSG13_2P_ROWDEC0": "1dbf6277942fe031803e934d86c590f37289e98951d19ec163046ac4be3203f8",
    "RM_IHPSG13_2P_ROWDEC7": "3b616c774ebb05528f9cd5ce7cc848a5b58b8671ff61845bb005d1b564270e13",
    "RM_IHPSG13_2P_ROWDEC7_AB": "42a51c490b3c8bb6f6def91c41b5765ae51b1f5a1029acf5d8554da7a14091c8",
    "RM_IHPSG13_2P_ROWREG0": "16ed7d3348ee898fa36663686810e6c484253b943c64254c67a7af264bca5b1b",
    "RM_IHPSG13_2P_ROWREG7": "9855a300d37b6e73b42a33deb2cef85e3d347c7d4c0d6ae714be0fa4d970984c",
    "RM_IHPSG13_2P_ROWREG7_AB": "c95eecec88f9e9836991d8b0514110ab15bf02bd256cb337ad80364141f79a45",
    "RM_IHPSG13_2P_WLDRV16X4_AB": "e1321e1512370dbb4e315cb1be2b41d2b43bd8a1a1dedfc4f5d179ebcec30f94",
    "RM_IHPSG13_2P_WLDRV16X4_AB_tap": "342cef719e33bebeb14850bae8f09dd70b77358ab96da7fec95ef69a53c7b16e",
    "RSC_IHPSG13_AND2X2": "e6cc270ffa47f8afcfddaff3eda17aab162e8253db85bf5e6a1cd17443196cb5",
    "RSC_IHPSG13_CBUFX2": "15f98eea9201788d8b999e4887419a2ec00373fdc6bc37012744023516881e66",
    "RSC_IHPSG13_CBUFX4": "1d6375ba3b632a1f5f87387652a2583129b1bd1d39bc140dc9e4ef09ef23741c",
    "RSC_IHPSG13_CBUFX8": "52d91b67f1a692c6ab515c13f866feafb959d2f5be360e9387eac626882acf2b",
    "RSC_IHPSG13_CDLYX1": "e34a173b7884d066db7834c2429bc8a30b215616f7881a701156eb1dcefbd248",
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
    "RSC_IHPSG13_DFPQD_MSAFFX2N": "11e0920a18ec4d5347ce9d5a736831e8ba5d39b14c8edd2cfb9641af1325e76e",
    "RSC_IHPSG13_DFPQD_MSAFFX2N_half": "f9c861d359372ae447c4402c1f4704ed3e00825f8ab36b2c1229408bc49e6ffa",
    "RSC_IHPSG13_DFPQD_MSAFFX2P": "7c754227bd53c18cbbd1524e5cfce42cfdb2666c4f5771e830fccd419c36601b",
    "RSC_IHPSG13_DFPQD_MSAFFX2P_half": "71fd8eebdae32ae42fd6bf254ff7589157ced838ed3c16edc8f55cffc5395e05",
    "RSC_IHPSG13_FILL1": "b651ae7b711f581dd1bb6cff9f0dfbb4b2e02ec072490a5a8b7cb9d75e579ae9",
    "RSC_IHPSG13_FILL2": "7d77b83f8041648b75b6cba549763672eb0d3a0a80ab240b0b2ef10ba2054096",
    "RSC_IHPSG13_FILL4": "29b5fd93336b9285cb3a5e538e2cd8b1284cfadfd45b5caa958099892f43e25e",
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
    "VIA_M1_GatPoly_db_0x0283451d": "4ccf2e08854608db78bd5bacd10ad8f6ea119f5bc353610712b6fd1c808ba87b",
    "VIA_M2_M1_db_0x0283059b": "bd2754e9b14cf14186d19e6910665b9b131fba6c77cb5d35e598988b5e1b17c8",
    "VIA_M2_M1_db_0x0283059c": "57130661a594009961d2339a569ea103f5ee12e2c8ccceb3d0e905c05b20a165",
    "VIA_M2_M1_db_0x0283059f": "09ed148ba6c6a761a38e69b3d854037fcd29f2672e837178ed0813ce079f4717",
    "VIA_M2_M1_db_0x028305a2": "3f48b9d79bd16605de6eec70d7f11caddf993e17a20ef7fe5b1e1b344cc534a2",
    "VIA_M2_M1_db_0x028305a3": "cc6fd8d89462f5886aca97d681019623160bd3ec99a0c59ca0c247e7ad91e386",
    "VIA_M2_M1_db_0x028305a5": "3201b0eb3da54f8f0cf2981c0619712c841f8430ab6654b1320e41b72202722e",
    "VIA_M2_M1_db_0x02838424": "5e534b5f55c571713583d5ad7ba9b922d63eb3b2bb4beb9337ed87719d1ca408",
    "VIA_M2_M1_db_0x02838425": "e7518b704aed92a7160060cea335c1c73741e15fccea4338ebfb75935c3557d7",
    "VIA_M2_M1_db_0x0283be9b": "1bd1a5b77ea53b27ff211e994aa7039b53bd944adcf474b565782ce2aee4ce80",
    "VIA_M2_M1_db_0x0283be9d": "1ed1e2451c72f0eff9a645565c3ee306611fb806abbfea048789e1a1d6292fd6",
    "VIA_M2_M1_db_0x0283bea0": "dcd769076daa8ef1eff54e1ecc0e46d1954d504c8525da768293553ceb2769d6",
    "VIA_M2_M1_db_0x0283bea3": "0010ef61d59367ce8d6538fdf1357d45cdb5643c0802fd9e3a272442d68e3109",
    "VIA_M2_M1_db_0x0283bea4": "bf2ed541e7084a955cfc98c898376982a27bbe9e833b4c5637ec3bac27d8185d",
    "VIA_M2_M1_db_0x0283bea5": "f910cba5658aa2da18c640dc824454f957e340f579aa4cefee79d83c8667659e",
    "VIA_M2_M1_db_0x0283bea7": "65f6db649446e173a3718533626e9bcf79a2874db5b1dfa5ae2a7d60654c356f",
    "VIA_M2_M1_db_0x0283beaa": "a05804e3b40766181e8ca6e17243d58014f081e5e3af7cda4cd310bf05196a69",
    "VIA_M2_M1_db_0x0283beab": "493e4b96a25d3d9e26d43f249ed1c8ea17b573e076f0bc95824fc8ce52e2ee75",
    "VIA_M2_M1_db_0x043aed9b": "e18190ab305b777a61d2dd65fe6332e844a10c24440200ff152136d16f75497e",
    "VIA_M2_M1_db_0x043aeda3": "d9e85cf8b3fe47e27ea8593d7eb2bac62b3f8f76db69bcfbdadb72b5380eaa49",
    "VIA_M3_M2_db_0x0283059e": "fc852aa1a099e3fb419e9ebf26d8d56a34194741a3cf625502b5633300cc5509",
    "VIA_M3_M2_db_0x028305a0": "e595f7564c840883103be397d5d676d11506adbf14c5cb4e220417641418f6d4",
    "VIA_M3_M2_db_0x028305a1": "ecb16eff0b1e45f3b1fa565fe98984aace3c967ac49fb76915a1d13213f6b8d3",
    "VIA_M3_M2_db_0x028305a4": "b58d1cb12e236287917567b2a1671e631f15404067f7305f690bbf9c700b78cc",
    "VIA_M3_M2_db_0x0283701f": "c38fc526f45b93120569fc265cb9f557f2fab96069502e158573c2b8b4559e15",
    "VIA_M3_M2_db_0x02838420": "e7c8259d4fcc656192f4f2c21ebd6bb2ff988521312546107b2cfcae315c7c10",
    "VIA_M3_M2_db_0x0283959d": "5c6ae019b44b1796e1c45d0d057f4a18e96267132c8f2986bb9fff4da127b433",
    "VIA_M3_M2_db_0x02839d1b": "ced872233380a13e66d6e4591bbd227c63414fbdf5b48454b0fe42feef88048e",
    "VIA_M3_M2_db_0x02839d1d": "9051043edf640a33b2b89c9b44c1d491d10b4ece5cb99cc84c5d5325819a8ee3",
    "VIA_M3_M2_db_0x02839d23": "0fdab28e5f2f0f11e25390725549fdd0dd57ec23f806ea57732d4b8c0eefda1a",
    "VIA_M3_M2_db_0x0283a69d": "61878edde601929d6f943ad02db2756765b0eec32691805a528224dae0a5c0bc",
    "VIA_M3_M2_db_0x0283a69f": "6e64af84fc702610a8b695661d5b2a7874fd47ebe79f2fb31e433eb5685fc61a",
    "VIA_M3_M2_db_0x0283be9e": "27ec76a0f540f76402efe70ef35c1b3fc8cf5d99422fe2e336582c62090ab442",
    "VIA_M3_M2_db_0x0283be9f": "c8e8aeff58f5fa5bac7e96d65bcb66ec73a64e3f419bb5d88bf13b5641ad7226",
    "VIA_M3_M2_db_0x0283bea1": "ba157a82edd1550a7005e2acc45de5af5a43ebf166bb2d23a8c5f19397e5c818",
    "VIA_M3_M2_db_0x0283bea2": "c10e17549b2c7e85f253df2a335dcd39cc4e8d4f8070d47c265520b9f3655b76",
    "VIA_M3_M2_db_0x0283bea8": "ded50c6d0d837718b669017bf6290caaa96620d59ec8ca6f6b3f55c0e9c43d37",
    "VIA_M3_M2_db_0x0283beac": "6415cd9e23e96d1a78c795fbc6de8cd9b8afd00bec265296a92a5bdc512e665c",
    "VIA_M3_M2_db_0x0283beae": "a8187278708d0bb3698dd4be0cdbbc8fd4d28a1ac5f071f5f0727563fcd621e7",
    "VIA_M3_M2_db_0x0283beaf": "818e1ee14947c7b0ccf7bf6c984f3f4d3f848fa232d5760f4b5fbf552b0deae0",
    "VIA_M3_M2_db_0x0283beb0": "8a4619386f5248b170d953de3d247a871ab4ace6d6db7dca6d126a7e667bfd11",
    "VIA_M3_M2_db_0x0283beb1": "c8519a03a5347fd49901015b4f8a85978cb20b355cc69c336cb85b7b775cbd55",
    "VIA_M3_M2_db_0x0400ab9b": "61878edde601929d6f943ad02db2756765b0eec32691805a528224dae0a5c0bc",
    "VIA_M3_M2_db_0x0400ab9c": "a3b997a041f72ed0b60f1c2a345425c81fd75374c0ec53a14e7cb765f2bcce59",
    "VIA_M3_M2_db_0x0400d39e": "6e64af84fc702610a8b695661d5b2a7874fd47ebe79f2fb31e433eb5685fc61a",
    "VIA_M3_M2_db_0x0400d91e": "cc6bdc368f4273f433b58c9a6c68f203ba7009fe331cf612329d7f15272f7af2",
    "VIA_M3_M2_db_0x0400d921": "9994acca7f1150e3d978840b8301329498523bd23562c293e7f7a831dabd01b0",
    "VIA_M3_M2_db_0x043aeda0": "48af56a2a83f7c658447d08b727c70660b1b5bdab67e4dacc5b406491da80998",
    "VIA_M4_M3_db_0x0283361c": "0ad891b930482b9d6a198f9cd4f4c6cbd6431f511692feee2a6cb1dadf067cf9",
    "VIA_M4_M3_db_0x02837622": "333401595521f352c237f5a78089e0b5e8eb03a496c6dad0ac0a9aa9b2445284",
    "VIA_M4_M3_db_0x0283a69b": "208b823c44c016a2b30ae828d3d7b7bd863bc20d150358a7c3db16044d13bee8",
    "VIA_M4_M3_db_0x0283a69e": "b3c4381a345eda14e04f0890eff2574a3c983262fe19b720925ee1f7a24c9d9e",
    "VIA_M4_M3_db_0x0283bea9": "333401595521f352c237f5a78089e0b5e8eb03a496c6dad0ac0a9aa9b2445284",
    "VIA_Via1_XY": "9a1c85060554b39941487c93713468ddc388df9be65fa2d61000632f7e055a2e",
    "VIA_Via1_YY": "cbe42a81026644c60cad794dc982496db978139a71cbd1ab47f9525846d9cf3f",
    "VIA_Via1_s": "de08c36937eb9f162a43ef84044cec74c10dea7c0c77eef1d9402830c93b17ef",
    "VIA_Via2_YX": "de54c71c675d3702bfe6b95fe27971f22a6197542571d37e0b89147653b0ed0d",
    "VIA_Via2_YY": "86024d262021e081de1b38a42164d11421c8393e161a715ae8086faa71b4348d",
    "VIA_Via3_XX": "d000ab145f613e152748e6352ed82151819515af6e683e609e2716aa42af3c22",
    "VIA_Via3_XY": "053b735471d67b8be47802e0be4038485061e343c18590cad47403dcbf78940e",
    "VIA_Via4_YX": "45e7b86ad5887bf8c692c00552771ebf185095a37e5f61e43061cdf19c1dcef7",
    "VIA_Via4_YY": "5b07f96b5a566a302938142f8dd12459ca2a7e59bcaa83a523ba7fe7a00f692d",
    "VIA_via1_2_2600_440_1_6_410_410": "af44f9503af17a7fa9524531ed76e13f4f2b1284ffa683d46eaa6ce60c8e2f80",
    "VIA_via1_2_6000_440_1_14_410_410": "343b424c79bd029e3d959b3d7212788532e72e13901182887740507d1e0c0bc6",
    "VIA_via2_3_2600_440_1_6_410_410": "2b4865687db24d1dba4b55803ef53b4cc57c9ed06be105897e4d290457e05465",
    "VIA_via2_3_6000_440_1_14_410_410": "921545d3ba4a893f7f7db75a11b15588e478d61add5d3976b1098599ee6cdeb6",
    "VIA_via3_4_2600_440_1_6_410_410": "2ed7b6afe89218c6700bfad4eb89bb6970ba0e9490e1406656204be7381c6034",
    "VIA_via3_4_6000_440_1_14_410_410": "3344302d03ef1b9a313f3fa8ba7c7eb947795f7b2edabeb0ad26e4d97216f407",
    "VIA_via4_5_2600_440_1_6_410_410": "df30fdef98cafb89c55cd26a574573837577b65a08a1c0bc6ce339746615663e",
    "VIA_via4_5_2810_1200_2_6_480_480": "8bac266ffe3c7c5265754664d8752899e22e265380eb80f9babbfc7733f5838c",
    "VIA_via4_5_4420_1200_2_9_480_480": "b9d6f9246e839a1ffb1da56a95e7b29190ec81dea3e7ed443a4ba512e6416103",
    "VIA_via4_5_4420_995_2_9_480_480": "3e256a4d3f0d3d6c02d6ae6cd519f36307eece9ed6796dffbcb43b7050ebed26",
    "VIA_via4_5_6000_440_1_14_410_410": "b991ca1a6c3fd9419c1dc478a5778d8c0b76b3041dcaa86c830306b2eed6256d",
    "VIA_via5_6_2600_440_1_2_840_840": "03a7eae722ca37eb941cc00cf19a13743ecd8ad12d4384d0caa566d6819e6f8a",
    "VIA_via5_6_6000_1200_1_6_840_840": "48565d69e45b42ca9ac98f04aaff4fd45a06c885c06bb9e34bb542b5dec81df9",
    "VIA_via5_6_6000_440_1_6_840_840": "36a6a52ad730e4c43b3b8c0d1ead535ed5288b8b2c62fa631db7034d98502147",
    "lvsres_db_0x0283151a": "6d1feb7b2e443a95dfd957b370c90e971d3b601d1ef5dcca09f24252c483a184",
    "lvsres_db_0x02834b9a": "ed08811fcd1da4b2daa0a54ccffe43789bd78c7ca2589f98c016ee454f494cd3",
    "lvsres_db_0x0283509a": "439106872d7487aa1dace284a3ae498072a1b87f29051ec295353ae2c653ff02",
    "lvsres_db_0x04007e9a": "db6178498db2a60e69b9ff89e6b3a0ea758a4d13b49cd2c8029e16f0de38a87a",
    "lvsres_db_0x0400b71a": "a23ad18e727e3a657feaf50cbb52e07feafccda9168850f8a3e88ff1385a6762",
    "lvsres_db_0x263f099a": "8452fcef8d38d7c56c2d1fef93afaf98641e3a35b31c65e49a6ff9130a0124f8",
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
    "sg13g2_nor4_2": "de05cdbfa3ec2b9eda02aaac79155533467ffc66ac864d175a9dbfabe6734633",
    "sg13g2_o21ai_1": "0646f74d1e7439f6de208fa505022f9f2259cf14a42d3c55e9767b41d3bf43ce",
    "sg13g2_or2_1": "061f021e359c8cd54e1c6a09afc0566afddaa75184fd7be7e4c629a740ab3f3e",
    "sg13g2_or2_2": "ef1998b650eb18c7c0929b315c268194134b6d9e42c347f492f08704b765fb75",
    "sg13g2_or3_1": "30f4ef5ce8f05c9ec198432d798cbd1f39c37ecd84ba2c350991ff19db5a8868",
    "sg13g2_or3_2": "c8f7be5a7755e3a80319ecbf6d2b664d3586398bd95a0b5c36c2d552be095061",
    "sg13g2_or4_1": "cfcc85cb179c6fdeaf51386069e291d0bc24a1dcc26910d83aa0ab98656928fa",
    "sg13g2_or4_2": "20eb7645d9a6eeecadc3092f5f97b380486ec512ffb70a3c91533ee1742ed5ba",
    "sg13g2_sdfrbpq_1": "e4cb39c16bfe52b64a09a73525020e7cae05b409a42f825f6b16e848c334bda7",
    "sg13g2_sdfrbpq_2": "b02b3fdcae9ec52f46d11b2d4cce848a092f6f01498355044a0fc6542519b7c1",
    "sg13g2_slgcp_1": "74e533bf3fc535d90698b27cf45706b15667447350b29caa9ecd85916a799bb0",
    "sg13g2_tiehi": "55d48dee4cc078fd821fce381fd1515c6ff40f420029c6d0690f21c61728d6b4",
    "sg13g2_tielo": "08630aaf8b3d48f7b90abffa3c027ef83a2f3b6679b541cc9ec8273725e3d21a",
    "sg13g2_xnor2_1": "f985c2a9e7afc9641b830ea06e0e4c6cf96daecf5b3161a6b5ae5e8a8760fb35",
    "sg13g2_xor2_1": "b0b8093a3a4f62afa9b02d5e2c4fe64703a1dc4c862fff1a78cc6c7576379385",
    "viagen12_CDNS_7564820148217": "e7518b704aed92a7160060cea335c1c73741e15fccea4338ebfb75935c3557d7",
    "viagen12_CDNS_7564820148218": "1bb29f680f8e3e1ca5fa4c8a6e50e8d993a77b64de75aade3e36644ffc7ca76c",
    "viagen12_CDNS_7564820148219": "2cf9540f33646fbe277d259a0882e33a8cccdc7582d02edb4e289813abf9df55",
    "viagen12_CDNS_7564820148223": "cb5d78a51468e433fc41c5417a7f9e6b39d4ae0ae8aa761871cbbb204538e3f2",
    "viagen12_CDNS_7564820148225": "34fe5b4f0611e8a123b0622656ffa8286b4538a992e4662104b5ad6bcc6ba400",
    "viagen12_CDNS_7564820148227": "71a7c573662d2d39eda295116480315f708ff5681ca7306ab6a09e9af612f81f",
    "viagen12_CDNS_7564820148231": "09ed148ba6c6a761a38e69b3d854037fcd29f2672e837178ed0813ce079f4717",
    "viagen12_CDNS_756482014824": "1e87a770231ce6a8205ab5df44f89252e13edec3ba9b17b08a9d78f388f629ae",
    "viagen12_CDNS_7564820148242": "5b125f02df61d12b851e3ed934dfe1320ee15d373926be95f1681d86cdcebef6",
    "viagen12_CDNS_7564820148246": "bcd90055df741101e12f476412b1baa910a4b2cb4272b887ecf7554f7eedefaf",
    "viagen12_CDNS_7564820148248": "5e534b5f55c571713583d5ad7ba9b922d63eb3b2bb4beb9337ed87719d1ca408",
    "viagen12_CDNS_7564820148256": "7294c161008c9699d11a8bb35045b6df80c4610de70767330218612fafff2ab7",
    "viagen12_CDNS_7564820148259": "0b98d571a3c85c1b602a8a52a6214515216d87a047fef83cf6099f0695d23b82",
    "viagen12_CDNS_7564820148263": "f87aae968381cb33ad3c40e6e38fe9ed1677f2a5561f99928dde8f15f148b91e",
    "viagen12_CDNS_756482014827": "2db91eddc050509fe7e4c3ae3acf041179f6519f580494cc27536b09f5986902",
    "viagen23_CDNS_756482014821": "dc072b7c5a3c900857423c7db9c9c36a135f9622ccca97ea790f94a249f93bb1",
    "viagen23_CDNS_7564820148224": "31733386bb9734cc6ed82fca90f32b5496c1842d032e7ccfa135da6865251119",
    "viagen23_CDNS_7564820148226": "4d9188d4942e080fe8a362e1972d0cfbf66aff584742480c57c241678c63329b",
    "viagen23_CDNS_7564820148229": "cffe3e41f088b4b95dcc52908fcea0fa2b7a3f9413bf649eba40f52c5c35991d",
    "viagen23_CDNS_7564820148230": "fc852aa1a099e3fb419e9ebf26d8d56a34194741a3cf625502b5633300cc5509",
    "viagen23_CDNS_7564820148232": "fdea6c2858ab1887e5b872d3cfa69b09ea8c165a4f474b553d9cbb7992f67c0b",
    "viagen23_CDNS_7564820148241": "0fdab28e5f2f0f11e25390725549fdd0dd57ec23f806ea57732d4b8c0eefda1a",
    "viagen23_CDNS_7564820148245": "6e64af84fc702610a8b695661d5b2a7874fd47ebe79f2fb31e433eb5685fc61a",
    "viagen23_CDNS_7564820148250": "e44ca1c39a0027915f3f37e049b83ddbe639f73e3de5a8e154d308968e8159e2",
    "viagen23_CDNS_7564820148254": "6c44fb86e9d6b18e7eafbf8c86e0e426b9fcb272d82b23ffd9b9dfe8594f3b77",
    "viagen23_CDNS_7564820148255": "4adca2674bee498604201cfd558e4c726ac607db2628fa730cf7387761203d58",
    "viagen23_CDNS_7564820148257": "ded50c6d0d837718b669017bf6290caaa96620d59ec8ca6f6b3f55c0e9c43d37",
    "viagen23_CDNS_7564820148261": "d32e898f3c1331e0d36bfb187110f191e104ba7caa5baf2ae2ff7ebbf3b8659b",
    "viagen23_CDNS_7564820148262": "77166d4c132c6083ab52a9cdc8a5aacabe1b23dccc7692b6d919aa5f51377fe7",
    "viagen23_CDNS_7564820148275": "a3b997a041f72ed0b60f1c2a345425c81fd75374c0ec53a14e7cb765f2bcce59",
    "viagen34_CDNS_7564820148211": "8f3650bfc5151a409fa2bbdcaf2106c0857c0c0e2d216f802f99c515e476b830",
    "viagen34_CDNS_7564820148212": "65cecf90d0cfde5b626096ef068a57007f6396a3314960343e520d63b1ff8969",
    "viagen34_CDNS_7564820148213": "6eeb7133e2b205c70ad2ad5eb45baaf066f07c369d841fc549d690a419d1b5e7",
    "viagen34_CDNS_7564820148215": "f38d253770ac1a900a48cc31ac7d9f9f071264238ee84fa3912c97f96799a300",
    "viagen34_CDNS_7564820148222": "3ec8ed8cc1914cf8accedcc7870815fb50fdb6c6ff0ac6b4ba7eb70e361bb1ff",
    "viagen34_CDNS_7564820148247": "208b823c44c016a2b30ae828d3d7b7bd863bc20d150358a7c3db16044d13bee8",
    "viagen34_CDNS_7564820148253": "f7702a870985f9798a0b8dfde914f7ece4ab84477d173cbb88df8390fddb8b46",
    "viagen34_CDNS_756482014826": "62e70f5b193a6bdf1fd4b24d1e8dddf74e17a171a9add9e175a95d436807f3d5",
    "viagen34_CDNS_7564820148271": "f8af710bb84fd94fceb5d5df065b45237fc381656a7ae35e39e2d4b2ba2459b8",
    "viagen34_CDNS_7564820148272": "d3895555a2154edb62ed49639220c2c3c36df76027731d16d99cc0f7e50094ae",
    "viagen34_CDNS_7564820148276": "286d325bc56cd66fefd2ae13907b27d6de40380d4ef1956429bdd9fd994e9eb2",
    "viagen34_CDNS_7564820148277": "ffc1a54a9478916ebd26839081665c65616b06c5708dc974f051d9537ab39519"
   }
  }
 }
}

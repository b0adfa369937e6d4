# scripts/mask_list.py, final GDS of release 1.2, run r09: epe_channel, epe_top, epe_channel g160, epe_top g160
level,grade,layer,datatype,name,shapes,digest
epe_channel,,1,0,Activ.drawing,800227,83a1c8029659af8b81cfc4c6838b232961d6e917288b099eac8000bdf42be80e
epe_channel,,1,22,Activ.filler,1111,df89607b8548f0c955d899a4857aad5d1e7052ec54eff9c0c9d71c6cdb48f46c
epe_channel,,5,0,GatPoly.drawing,606273,c0f36687210cdb6c098490e4849f1645c449ac7a4995112b1bcff60ff7f8dc2e
epe_channel,,6,0,Cont.drawing,1827064,05b305c0cefc3157a9ba33419965faeb0af4143a8c43bf93299bc57ec6dc25b1
epe_channel,,8,0,Metal1.drawing,1297083,e615f4337dabfc956df87d463cccdd81cf74133cd68b76648a253f1a27c33b48
epe_channel,,8,2,Metal1.pin,174940,6d65231a9a43b9c9a15b10b1cd047a84812ab737da45b46d79587ed040c458e3
epe_channel,,8,22,Metal1.filler,35580,cf0016c32f3b5e2e8ce93bd388ec472e6d674f38b01b4911f89893a161b7b578
epe_channel,,8,25,Metal1.text,120021,4b3813ae6b6891c27f9461b4f3442181e7da999558012ca2cd6d536243125baf
epe_channel,,8,29,Metal1.res,60,df916ac29b1918787621bb4e73a4a6f27822cc2a0b131ced93274762ca7df420
epe_channel,,10,0,Metal2.drawing,629659,ec7de72497f3b0cf2652c5f82a2ea76a1d9270fa201bb651e84c2805329c9336
epe_channel,,10,2,Metal2.pin,467120,d2f4135e0b7e580390192b52046147cab0e8531174617b9e929ad5439b316533
epe_channel,,10,22,Metal2.filler,36615,ec719ae110744428bb7a3926b313e9883dc4b2c56c4daafa49343a2bdd4be5db
epe_channel,,10,25,Metal2.text,300656,6804301168747a03b1aabaaea3c07f91545caa1f7dcaacea68fe38bdf895ac1b
epe_channel,,10,29,Metal2.res,81952,8a97b7f85d9b09541f0c0d8aa62d04bd2dbf080ec2a614fc7eb8ce080f6d686c
epe_channel,,14,0,pSD.drawing,194019,40fba1f29b1812cd8cdf66e8d7a3b6c3a44a0686f9d397a1b777a1ccb65666a9
epe_channel,,16,0,DigiBnd.drawing,54552,36292ee36c4949f94ff3592dcf3147e2cd866e28dfa89d437bfe2ff84863f1ce
epe_channel,,19,0,Via1.drawing,501494,38eaa4972bf7685f00c7d4a9dd5768034d27d75f9a47b2ef2993f1fdd6211846
epe_channel,,25,0,SRAM.drawing,47232,4c44042c3afe6e8fb8e13614d7df068ec5e9aa7c36935ac8acc32fbb6aebb973
epe_channel,,29,0,Via2.drawing,258663,9862f9dec64db5f56bf06f185ffe57b67492613055a4ec4f1106c168d3deed94
epe_channel,,30,0,Metal3.drawing,269932,81d88ffcc6d9a873835d24f05cc552c4add82412d24f2f4d0c40c589e09186aa
epe_channel,,30,2,Metal3.pin,224913,0b65f92a4edc754bd1bf2f689722c28923d1654da8010c1b3faecf9b8a6fe12b
epe_channel,,30,22,Metal3.filler,20753,36f517717c53b70180f19fff40099008f2de999a1f2d3e718f50d24a1ebc2b98
epe_channel,,30,25,Metal3.text,130193,b4a6e5994283c0d9f18f135f6f33cef5a9ad939514b34803809a7defccf16dca
epe_channel,,30,29,Metal3.res,41920,179bcb5fbd5c3b551c82ec5564c13c6e2c179b66c8ee71979b8597bf0b71fd0d
epe_channel,,31,0,NWell.drawing,138615,1f74d7834dbd0708878479c25ba9d0a6144324d3a8134f40a9c10d6388a76148
epe_channel,,49,0,Via3.drawing,142003,0d82d55a4c905fb3f9f769c71c41ea89796c9b6cdaaf58f4430011bc04de639c
epe_channel,,50,0,Metal4.drawing,42521,88870c5bcba4296e3d95f3987ddfdb37047bc5ee3f332311be830e6ff23812d4
epe_channel,,50,2,Metal4.pin,512,c8c8561d79d051d0b254ecc0c845d3875cf175dcb79edcb365a4856489ea2020
epe_channel,,50,22,Metal4.filler,37284,257f0ef6fccaebaeeec405991d3172dc77a459435c6f4c8d611d1f9e7369a6bc
epe_channel,,50,25,Metal4.text,512,9967357de9d00d35e0e610883ae2ec2642c226e9ba5d65a9499bcf422d3b362e
epe_channel,,63,0,TEXT.drawing,500568,5bff01b427aab22a80d11081f245202189dcb7e22dc852f25e6e603c937de423
epe_channel,,66,0,Via4.drawing,78761,b0c8ebc9f2d02e10846683e088eab19afe4c40dedbc682d65ce90ea9ca39d72a
epe_channel,,67,0,Metal5.drawing,17397,2f0bbbd9793c6b9509fe7b1955e46488a9cad717731a0fdad1c7aa81b83e39e4
epe_channel,,67,2,Metal5.pin,1,93ecda971567a49c2065f70adf705f55e242b6bad59e7e3cee7371fdc2fb079b
epe_channel,,67,22,Metal5.filler,39047,9cb67813806fdf09c45d20c3564053e68757a1e8eedd91044ef7debbd7537683
epe_channel,,67,25,Metal5.text,1,6b10102f5d46bae1b254082246bedbc09f471ca2c33903687d30384eada40268
epe_channel,,99,31,Recog.diode,64,d53a060656c1289774fed697d921f70d631aa07fba8874e2eab439aa8da57d53
epe_channel,,125,0,TopVia1.drawing,7102,9fabbc51c35b897af2f037ff6cd78f667c40d4c3d6f4158edf4f780d1a52c0cc
epe_channel,,126,0,TopMetal1.drawing,3719,4766f18f5ff55a546cc3e47c79c2fb0f1a2b03765b8b03536c6a57d3007b6249
epe_channel,,126,2,TopMetal1.pin,126,287482120526149d2265005002decb1dfe451c1d73be6d1dce64ee73270d9f14
epe_channel,,126,22,TopMetal1.filler,2591,3efa2977fb69d214d5e60175d0e08765b94b304d7a91d79c7b8c175a70538e4c
epe_channel,,126,25,TopMetal1.text,2,915e8b81f42517a5bfa04f192fa3e4d397ddfa280f3d1e65e60b78a11056d119
epe_channel,,189,4,prBoundary.boundary,41216,4af3dfd6557e0a532ee3209f60731f9fac23d25f27a2a1cfeedc71c923772ff5
epe_top,,1,0,Activ.drawing,3460892,8e02c498da1e4916072924189e6cf19e4bc51f6a157fbf997be66f6c3e74bab1
epe_top,,1,22,Activ.filler,18358,623aebf6e0521bc21feed3164e720f407ff1f07d9129ffb12149220e036408da
epe_top,,5,0,GatPoly.drawing,2553981,a90473583c8e1cc4bd4d6e71435ae3f35a43621cf4a65ba1570a786a4e044cc8
epe_top,,6,0,Cont.drawing,8909296,ce93b0173f4c77571f50310f03e09115983443fc0533038ec42b8d392cb51d96
epe_top,,8,0,Metal1.drawing,5447115,4e95933577d40753a2b3802e82902f1c842163a65c22763e143f8232985f87b7
epe_top,,8,2,Metal1.pin,878886,b834cacc59d1bda3c8fb6ad6f947f9b70d529645e5cc5d26f4f40c3dedabf56f
epe_top,,8,22,Metal1.filler,230011,9a8d0d87ca87379f8e093e5be3f979ea0a1f957697d39a8fd97d038563357187
epe_top,,8,25,Metal1.text,656967,d954833cf098348c5707aa1a15b54b330fb1016a83149bfc625bb1bed6f843d7
epe_top,,8,29,Metal1.res,240,0888e4a58f513d0d9094c915dd98beceeebc4cd722df9a1124a5b51233f57120
epe_top,,10,0,Metal2.drawing,2669902,5dd8816c2209f6c8aa28f0c4c9f83e89f8865b96578b98427f017d2027ee2542
epe_top,,10,2,Metal2.pin,1869566,d009758da81ae0235b8d2fcf09d1d5f3e8746c129caed25027638406b12cd0e9
epe_top,,10,22,Metal2.filler,189228,20e45064775e69779fbc40201179ea37535637beed784bf09051a0f36d0197ca
epe_top,,10,25,Metal2.text,1203710,9a2a511580c60cc499828d04dc32e82325d685a346fc58400bf694ae1cfab607
epe_top,,10,29,Metal2.res,327808,ade55820df5e02c3ae428df30505662167b6662448fd10ac43c9f59dcbbcf1b7
epe_top,,14,0,pSD.drawing,923160,10f131d229403988a9e4bfb116286d45fafc8d2e1f083579f2193cd2a59d79fe
epe_top,,16,0,DigiBnd.drawing,218208,d8180dab7688c4c378c3865bb0f57d43bce69241a4e03d6d838e3a4ae8083a27
epe_top,,19,0,Via1.drawing,2051625,3b969bdf07240d0e30bb1f44ba56bbc251f78875eb8c73c5e996853bf2234278
epe_top,,25,0,SRAM.drawing,188928,7fa313fa8c62247fec63f8adf2d949fdc0a0307b751e9c279bfe5b721da3c82d
epe_top,,29,0,Via2.drawing,1086919,68da99b237113be4f2f0f778ab6eb76e5f4eacaffd6d37e3de22fec7cf830af5
epe_top,,30,0,Metal3.drawing,1189935,f47f3040675542412c9d6b93284e6e5b3952c9a8f89f54736344294f16a5d27f
epe_top,,30,2,Metal3.pin,899652,713f6380dcb28c17301329bfa1013fd5e2427729e7b7e8c03501311693efb0da
epe_top,,30,22,Metal3.filler,136150,ca3b0a3dc526261be1c348098cffeac0875970ae56fb9c5dac724d92c301d302
epe_top,,30,25,Metal3.text,520772,126bab801851ff88adbfad67e952819e76226586490add069e2fe975702e0930
epe_top,,30,29,Metal3.res,167680,ad962bc69250160682ace48587b9be422a8c95d877f34adf0ab436125f1d8883
epe_top,,31,0,NWell.drawing,626472,10a712986a9c86b921b8cbf7795b062bb9c5819be5575aa348d52b4d9e421ad2
epe_top,,49,0,Via3.drawing,596602,7ba80cc7058acae6e30e799a38453db6224c36161be8a137360993fd7a90c530
epe_top,,50,0,Metal4.drawing,233257,f16a69ad04f3f7526dd230ec91a7bfa3f913bc66f6b812704458d0a83e573d8e
epe_top,,50,2,Metal4.pin,3133,febe9881e9288c44f2b3d7d55a4b75f723b60f3a2706f734c6418a19bbce5441
epe_top,,50,22,Metal4.filler,181881,1e9711f9589503b8d11baa4680bc3f9627682ffbcf28e29de866c76fd7cbc43f
epe_top,,50,25,Metal4.text,3133,09db57b4d32fce6817f3b71f3ebe121e5d6f8acfd074c87aa57bccaad6203043
epe_top,,63,0,TEXT.drawing,2002274,7aa81dcb32bcd396cf761f233a7370e91f2ae1934b653bfa13620a426fe4db69
epe_top,,66,0,Via4.drawing,336981,1a699de42ab53b578e248369b69f278c2a41a4b35d7a195613d39ae59a46f692
epe_top,,67,0,Metal5.drawing,99065,432b4f1246f9c85f2cbd9fa6ef6fb754914d211cece7503c58b16c1ed79857f9
epe_top,,67,2,Metal5.pin,4,3c8332e240865b7bf2acb9fdb974b6c40aa1436fa797f442edf2e4913f919da1
epe_top,,67,22,Metal5.filler,211207,7a512285fe8af9bc28132f83ab2ec3b1d92771744961de2eacb86566308869cb
epe_top,,67,25,Metal5.text,4,274f9a5aea07f4dd88ede28ec02f55a7dbf0e30c032ba37d7f8303ed6c06f7c8
epe_top,,99,31,Recog.diode,258,0e3fdb590ef9820062ff4c60318639467da753f65940ce675be1aa39439acf82
epe_top,,125,0,TopVia1.drawing,41654,34ac7fa432ce185cfd3cbc2da4936a597e8e7a4d2f123b7db8bc5465678485d7
epe_top,,126,0,TopMetal1.drawing,24669,ee4d51d998bdc8910538fa2d949aa243164446830d286e85deb3d359dada3ec5
epe_top,,126,2,TopMetal1.pin,504,e0d9454102e31c298d01374f7e4e4342a9c16155184f5011de849f7930219d8a
epe_top,,126,22,TopMetal1.filler,16450,1c3652ea89c81a79dc6a4614574272a8c1a486deac4b7d824001236f7b7217cc
epe_top,,126,25,TopMetal1.text,8,5d5b2ce414257c718747d8dbd0cefe580652b2f497e9abcc3c74be086f7bfd66
epe_top,,133,0,TopVia2.drawing,22740,24e69743b1ce9017cc3c1f5457ab0e1803d9c71b05cbd3742c24a9f23487080a
epe_top,,134,0,TopMetal2.drawing,3120,31bba3e71801148aeadcb2abf3b73ecbe52e237767464ce85bf677e32f465206
epe_top,,134,2,TopMetal2.pin,153,9466e0550f0b1ffb54915488f2962676c4fb1f8f80a2f96aa3a56dcbed5bfa59
epe_top,,134,22,TopMetal2.filler,11663,4717a4106326d232d4ac8a313bc24178812c92d4932514e6161bfbff38f689f0
epe_top,,134,25,TopMetal2.text,2,189de46997e6edab1a86552869982942977fde612931ebe8d1960386ea860b33
epe_top,,189,4,prBoundary.boundary,236877,784fe81dcdd455b424800c9bce3fba8462a0b19d5eef82b747d2de5642ae3fc1
epe_channel,g160,1,0,Activ.drawing,800525,b811d3430ce375dfd5cc6c69c35ae8c25e765b8b22f8dc9f9b62bb5ea22e6f8e
epe_channel,g160,1,22,Activ.filler,1111,df89607b8548f0c955d899a4857aad5d1e7052ec54eff9c0c9d71c6cdb48f46c
epe_channel,g160,5,0,GatPoly.drawing,606146,8edf429c1b6a12686cc49d9f8a6320306bc5485033bd58b6704135f31358b946
epe_channel,g160,6,0,Cont.drawing,1823283,97e5a29121a904710e25b0fc12019a72294dfa03923d0864121c706a22e671ae
epe_channel,g160,8,0,Metal1.drawing,1296761,3e2d2bec03b298252c8999674f893032a65b0a7b637419ac3d88cd48380e71fc
epe_channel,g160,8,2,Metal1.pin,175040,3b5869e2b340b1528a7d05c7298138333ca7ebbe723eec8eee73d05f1b016655
epe_channel,g160,8,22,Metal1.filler,35759,4511f9246cd892d413093d2c3d53c1d0b6cd93eb0711fa39883e02a678ac16b4
epe_channel,g160,8,25,Metal1.text,120212,02b3edf30627d096dce5e9555198cb472d2fdbd58359b4e763d66bee5f5fe5ea
epe_channel,g160,8,29,Metal1.res,60,df916ac29b1918787621bb4e73a4a6f27822cc2a0b131ced93274762ca7df420
epe_channel,g160,10,0,Metal2.drawing,629107,4906dd56b999d974d0b10023b007949561b043c890bf2e75df1aa58007ec92d3
epe_channel,g160,10,2,Metal2.pin,467120,d2f4135e0b7e580390192b52046147cab0e8531174617b9e929ad5439b316533
epe_channel,g160,10,22,Metal2.filler,36264,6917566e52f7981b4c9492739821d1f7f55369e3d7de902282628c82efac8c70
epe_channel,g160,10,25,Metal2.text,300656,6804301168747a03b1aabaaea3c07f91545caa1f7dcaacea68fe38bdf895ac1b
epe_channel,g160,10,29,Metal2.res,81952,8a97b7f85d9b09541f0c0d8aa62d04bd2dbf080ec2a614fc7eb8ce080f6d686c
epe_channel,g160,14,0,pSD.drawing,194365,68ada32052394284e8fe76057765e05c9963decba0c60ee3df2887af5d7f3008
epe_channel,g160,16,0,DigiBnd.drawing,54552,36292ee36c4949f94ff3592dcf3147e2cd866e28dfa89d437bfe2ff84863f1ce
epe_channel,g160,19,0,Via1.drawing,501327,134a2939e45a635bd0cc290570217ddbaa1114db018162b092c970ea3803d5f8
epe_channel,g160,25,0,SRAM.drawing,47232,4c44042c3afe6e8fb8e13614d7df068ec5e9aa7c36935ac8acc32fbb6aebb973
epe_channel,g160,29,0,Via2.drawing,258434,1cb85fcccc6a936c48e6342468264bcca27a90b0989c4ff0c5b625f8e0b38fba
epe_channel,g160,30,0,Metal3.drawing,269300,c1674de1f137feabe21563cb0304af840e0a47684b6258ddb718f6b9eb90b664
epe_channel,g160,30,2,Metal3.pin,224913,0b65f92a4edc754bd1bf2f689722c28923d1654da8010c1b3faecf9b8a6fe12b
epe_channel,g160,30,22,Metal3.filler,20206,c123474f3645c1731a21730d4c1046b34072a662dfa29a20c4d049789cb8e517
epe_channel,g160,30,25,Metal3.text,130193,b4a6e5994283c0d9f18f135f6f33cef5a9ad939514b34803809a7defccf16dca
epe_channel,g160,30,29,Metal3.res,41920,179bcb5fbd5c3b551c82ec5564c13c6e2c179b66c8ee71979b8597bf0b71fd0d
epe_channel,g160,31,0,NWell.drawing,138792,03114685f7109d4b034e1a20e3f52ba16149e5f2426f70614f9c079cf67b499a
epe_channel,g160,49,0,Via3.drawing,141773,6baa80fa76304493d40ad0c8bcef95a6e1245454bea6730b7b9ca95f8467c693
epe_channel,g160,50,0,Metal4.drawing,42209,e5ab7c880a5550f52f93509256596dda484b02d5e40fda067e6b354835e8f7c2
epe_channel,g160,50,2,Metal4.pin,512,c8c8561d79d051d0b254ecc0c845d3875cf175dcb79edcb365a4856489ea2020
epe_channel,g160,50,22,Metal4.filler,38578,0b49a0e55b3d248dcb1889cfe987edda05e736be56bc3b187eeee6963be18994
epe_channel,g160,50,25,Metal4.text,512,9967357de9d00d35e0e610883ae2ec2642c226e9ba5d65a9499bcf422d3b362e
epe_channel,g160,63,0,TEXT.drawing,500542,881a2e52ad324adacf62c80f211506af8d270669102c5c45a825d2b45e9e11ae
epe_channel,g160,66,0,Via4.drawing,78768,bae4c107c8ad208ec07dd69cbc21255f8c7614cbd57c2274c7a41397c544f4ec
epe_channel,g160,67,0,Metal5.drawing,17237,521daf81727515ab6f89daa0911b1c46f2487b222d80fb7356d47c95307618e8
epe_channel,g160,67,2,Metal5.pin,1,93ecda971567a49c2065f70adf705f55e242b6bad59e7e3cee7371fdc2fb079b
epe_channel,g160,67,22,Metal5.filler,38923,a1311f7090d4cb99be52aabfdcb636d3433024ca1c176b8b87783b7432fe6847
epe_channel,g160,67,25,Metal5.text,1,6b10102f5d46bae1b254082246bedbc09f471ca2c33903687d30384eada40268
epe_channel,g160,99,31,Recog.diode,38,78e411eabb19c893db78a5b116938c75ce21ce0ecaa64a5d6387d59103379628
epe_channel,g160,125,0,TopVia1.drawing,7102,9fabbc51c35b897af2f037ff6cd78f667c40d4c3d6f4158edf4f780d1a52c0cc
epe_channel,g160,126,0,TopMetal1.drawing,3719,4766f18f5ff55a546cc3e47c79c2fb0f1a2b03765b8b03536c6a57d3007b6249
epe_channel,g160,126,2,TopMetal1.pin,126,287482120526149d2265005002decb1dfe451c1d73be6d1dce64ee73270d9f14
epe_channel,g160,126,22,TopMetal1.filler,2591,3efa2977fb69d214d5e60175d0e08765b94b304d7a91d79c7b8c175a70538e4c
epe_channel,g160,126,25,TopMetal1.text,2,915e8b81f42517a5bfa04f192fa3e4d397ddfa280f3d1e65e60b78a11056d119
epe_channel,g160,189,4,prBoundary.boundary,41395,b8ff0ecd13bd5a5b0d82ae27954965e83e405ceec3c5f12cc2d2f9f040704009
epe_top,g160,1,0,Activ.drawing,3462457,c540508d34fb568da13d268916c478dc0eb8e675dd16b6d3e8feca3c3fc77d35
epe_top,g160,1,22,Activ.filler,18358,623aebf6e0521bc21feed3164e720f407ff1f07d9129ffb12149220e036408da
epe_top,g160,5,0,GatPoly.drawing,2554700,2e7f27534623416b44484b65d2938497120a7ae1c6c444ad316f19836b1d331b
epe_top,g160,6,0,Cont.drawing,8893232,58ed9eb3d11396ea140e66523c562dc0624eb48c93df536d7f5f4db066775ff1
epe_top,g160,8,0,Metal1.drawing,5447906,731ef175c6af74e60394b1f23d9d0484eed4c74d37f4d2d2d1a828244a9207f7
epe_top,g160,8,2,Metal1.pin,879541,c3ef5e644d7ecfdd2165b2bb5baa3c8a027465b07c88391f9830fff0c7bbb955
epe_top,g160,8,22,Metal1.filler,230230,a37797598802a9ebc3ff653e29d442442f077b2bad222aad03134b62f5965856
epe_top,g160,8,25,Metal1.text,658239,21cceb2221656cd13378e79d7be31b99ec04178c1ae63bb70630194dd365cab7
epe_top,g160,8,29,Metal1.res,240,0888e4a58f513d0d9094c915dd98beceeebc4cd722df9a1124a5b51233f57120
epe_top,g160,10,0,Metal2.drawing,2666137,1a8652ec923a5a642cf072b09bbd148ec570b75954d914da446377296357b895
epe_top,g160,10,2,Metal2.pin,1869566,d009758da81ae0235b8d2fcf09d1d5f3e8746c129caed25027638406b12cd0e9
epe_top,g160,10,22,Metal2.filler,188082,cfb42ea50392801d158d8bb1ebddf7173ac98ac31f85dd879560eed2fcfd6005
epe_top,g160,10,25,Metal2.text,1203710,9a2a511580c60cc499828d04dc32e82325d685a346fc58400bf694ae1cfab607
epe_top,g160,10,29,Metal2.res,327808,ade55820df5e02c3ae428df30505662167b6662448fd10ac43c9f59dcbbcf1b7
epe_top,g160,14,0,pSD.drawing,924534,f1078fc6d3a22253206cb1476bfdc19da39394400ee7de3b054f8ef5f322879c
epe_top,g160,16,0,DigiBnd.drawing,218208,d8180dab7688c4c378c3865bb0f57d43bce69241a4e03d6d838e3a4ae8083a27
epe_top,g160,19,0,Via1.drawing,2051391,75ec7dd6812e531790ff9acdd240c29d398009755128eed28cbf1f7c3349fd2d
epe_top,g160,25,0,SRAM.drawing,188928,7fa313fa8c62247fec63f8adf2d949fdc0a0307b751e9c279bfe5b721da3c82d
epe_top,g160,29,0,Via2.drawing,1084950,9d5c822b92e5d28529c2a616f43b4c7d27d642914a6e5e2f04592da32e4f7b22
epe_top,g160,30,0,Metal3.drawing,1184709,30951fe494b032ed99fc5af029a04d83c95ea9c8cd37a1bcf32c2510430f8509
epe_top,g160,30,2,Metal3.pin,899652,713f6380dcb28c17301329bfa1013fd5e2427729e7b7e8c03501311693efb0da
epe_top,g160,30,22,Metal3.filler,133864,871b91f7f3824771d238ea1e3f3c19be18784204e7e11ac0ab5fb93759af096f
epe_top,g160,30,25,Metal3.text,520772,126bab801851ff88adbfad67e952819e76226586490add069e2fe975702e0930
epe_top,g160,30,29,Metal3.res,167680,ad962bc69250160682ace48587b9be422a8c95d877f34adf0ab436125f1d8883
epe_top,g160,31,0,NWell.drawing,627217,182a93bcae9e46d8f7efc82b05dd416a1541019dde33a6b3bd11f65b0f35c6c6
epe_top,g160,49,0,Via3.drawing,594953,a6b2706053bf088f3faaf46a13552091f6b9d559ebac3fc7261dd3c6265284b9
epe_top,g160,50,0,Metal4.drawing,229362,d6d5da6d3b06ee7e1b95c32c76b6005b6463552b9fc0881614377a5b1b36aabd
epe_top,g160,50,2,Metal4.pin,3133,febe9881e9288c44f2b3d7d55a4b75f723b60f3a2706f734c6418a19bbce5441
epe_top,g160,50,22,Metal4.filler,186074,e5ab04cccc0d2516b2a0206c3eee9dfaa24acf197654b001230ecaa3d2f7a4f4
epe_top,g160,50,25,Metal4.text,3133,09db57b4d32fce6817f3b71f3ebe121e5d6f8acfd074c87aa57bccaad6203043
epe_top,g160,63,0,TEXT.drawing,2002172,c81f26bacb8a408e745ee583b410de245b8007bc0745b3430ea5e34c0586fb68
epe_top,g160,66,0,Via4.drawing,336028,4ec616f0dd5404bd73c4b8db993c5af079ced158f24f07af9600d6c77f301c9d
epe_top,g160,67,0,Metal5.drawing,96234,6b8410447f572c294b8c68cead9c5589134421059b8ee2d114bdab83864aba10
epe_top,g160,67,2,Metal5.pin,4,3c8332e240865b7bf2acb9fdb974b6c40aa1436fa797f442edf2e4913f919da1
epe_top,g160,67,22,Metal5.filler,211486,4ecfc2ed01441f5e4580d13b4a439ad1528d1fba999395365a28dc6c2fd66d64
epe_top,g160,67,25,Metal5.text,4,274f9a5aea07f4dd88ede28ec02f55a7dbf0e30c032ba37d7f8303ed6c06f7c8
epe_top,g160,99,31,Recog.diode,156,a32dde669d1d8c6f4c70f64f3d5822db2a41a5949f70f5e9e98c6c43dd84c616
epe_top,g160,125,0,TopVia1.drawing,41596,8565a52ab97601a266c22e08b05bdc4818efa9f851fef81bdf74b1eb9bc63a34
epe_top,g160,126,0,TopMetal1.drawing,24582,260806180f992c12c08f71ec6408fe94f995ea35029eb935fa9c8b7928cadcee
epe_top,g160,126,2,TopMetal1.pin,504,e0d9454102e31c298d01374f7e4e4342a9c16155184f5011de849f7930219d8a
epe_top,g160,126,22,TopMetal1.filler,16485,5ff3bc39a9abaebd14c43cdc11613cc7c915fe68d9d898f1eb05cf81a54a699d
epe_top,g160,126,25,TopMetal1.text,8,5d5b2ce414257c718747d8dbd0cefe580652b2f497e9abcc3c74be086f7bfd66
epe_top,g160,133,0,TopVia2.drawing,22740,24e69743b1ce9017cc3c1f5457ab0e1803d9c71b05cbd3742c24a9f23487080a
epe_top,g160,134,0,TopMetal2.drawing,3120,31bba3e71801148aeadcb2abf3b73ecbe52e237767464ce85bf677e32f465206
epe_top,g160,134,2,TopMetal2.pin,153,9466e0550f0b1ffb54915488f2962676c4fb1f8f80a2f96aa3a56dcbed5bfa59
epe_top,g160,134,22,TopMetal2.filler,11663,4717a4106326d232d4ac8a313bc24178812c92d4932514e6161bfbff38f689f0
epe_top,g160,134,25,TopMetal2.text,2,189de46997e6edab1a86552869982942977fde612931ebe8d1960386ea860b33
epe_top,g160,189,4,prBoundary.boundary,237630,251ce7a981318de5ecdd71342da2a53164ea4a48d0604b9908546bc84c1e1b81

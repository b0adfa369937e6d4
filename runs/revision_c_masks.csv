# scripts/mask_list.py, final GDS of revision C, run r13: epe_channel, epe_top, epe_channel g160, epe_top g160
level,grade,layer,datatype,name,shapes,digest
epe_channel,,1,0,Activ.drawing,791122,587038b61fa940506f5686850c9b46797443bd29be86fb3c3b3682c289244771
epe_channel,,1,22,Activ.filler,1111,df89607b8548f0c955d899a4857aad5d1e7052ec54eff9c0c9d71c6cdb48f46c
epe_channel,,5,0,GatPoly.drawing,596345,de7d6b659a84fc7c82e05d45a2d80a79697031d3b199f559d6571add8b7f7ba7
epe_channel,,6,0,Cont.drawing,1741535,618924d5c7a43803d01849f18f0cd7b57359d32aeefe8fca41d05858e748a307
epe_channel,,8,0,Metal1.drawing,1274632,72b6fd86de1602bc5b2cb71ed1fc55ae4bcec03a993cc13fb20bc9fa1e2d5379
epe_channel,,8,2,Metal1.pin,165971,3d0d56572d1c8fb633dcffa1bb3b414b4cf3d2501fd6e645891398082ceafaae
epe_channel,,8,22,Metal1.filler,39710,d97d85c2252e6fd693919507ec2ee025ecaf790894bb17dc25fe24d87b22dbb9
epe_channel,,8,25,Metal1.text,111381,aea8e68979fb2997553d0a429fbcb058d0b3ba17ff8b5cc1a15ba8f3d86563af
epe_channel,,8,29,Metal1.res,60,df916ac29b1918787621bb4e73a4a6f27822cc2a0b131ced93274762ca7df420
epe_channel,,10,0,Metal2.drawing,606148,c6cc8b2c40f2ce258235b61e3d2d3c5b81097b91b89e22316ed839c6c038c1bc
epe_channel,,10,2,Metal2.pin,467120,d2f4135e0b7e580390192b52046147cab0e8531174617b9e929ad5439b316533
epe_channel,,10,22,Metal2.filler,34832,680dc0d607c44fd64cca534942aaf4283dace757fde44f9941f72434cce1f9ab
epe_channel,,10,25,Metal2.text,300656,6804301168747a03b1aabaaea3c07f91545caa1f7dcaacea68fe38bdf895ac1b
epe_channel,,10,29,Metal2.res,81952,8a97b7f85d9b09541f0c0d8aa62d04bd2dbf080ec2a614fc7eb8ce080f6d686c
epe_channel,,14,0,pSD.drawing,191942,b65bd1015d74f9b9cd971e5e7f700afadeba054bf07b52f39e832220813aefd7
epe_channel,,16,0,DigiBnd.drawing,54552,36292ee36c4949f94ff3592dcf3147e2cd866e28dfa89d437bfe2ff84863f1ce
epe_channel,,19,0,Via1.drawing,494338,b55b03286ceca73b2496c55426ec2d883c03ec4db62fbcd205cd68b850ac3348
epe_channel,,25,0,SRAM.drawing,47232,4c44042c3afe6e8fb8e13614d7df068ec5e9aa7c36935ac8acc32fbb6aebb973
epe_channel,,29,0,Via2.drawing,252172,bb56070c4afba695655fb3c27ec1363be9f70a71bb5211491eb5406c130fc18d
epe_channel,,30,0,Metal3.drawing,258844,b676915e574d54255c7bbe7bfde2cdcde6f9018b3e5c0ca4e13136a86d1c2399
epe_channel,,30,2,Metal3.pin,224913,0b65f92a4edc754bd1bf2f689722c28923d1654da8010c1b3faecf9b8a6fe12b
epe_channel,,30,22,Metal3.filler,21690,39c1679eecc4df4b4d9f61c9efc1e1e898a5b01ce30b803612a01a0770f23dea
epe_channel,,30,25,Metal3.text,130193,b4a6e5994283c0d9f18f135f6f33cef5a9ad939514b34803809a7defccf16dca
epe_channel,,30,29,Metal3.res,41920,179bcb5fbd5c3b551c82ec5564c13c6e2c179b66c8ee71979b8597bf0b71fd0d
epe_channel,,31,0,NWell.drawing,137869,cb9caae2f389ed0a1134ad0e5b2d172cddc516fc2b05ce64462b76640ad09e0f
epe_channel,,49,0,Via3.drawing,141706,e58b50f2ada06af34cec8ee8fa75bf25698db38084141aa447c9b067c25cc7aa
epe_channel,,50,0,Metal4.drawing,42303,93085d8576314f4eef250410359bc1cb20a14b0757c6b75f173b13d60a6adaf9
epe_channel,,50,2,Metal4.pin,512,c8c8561d79d051d0b254ecc0c845d3875cf175dcb79edcb365a4856489ea2020
epe_channel,,50,22,Metal4.filler,36866,e8cbcd5257f76acb795f781baa099dfb0a0fa7b4c708190924ea2b3ac12fb295
epe_channel,,50,25,Metal4.text,512,9967357de9d00d35e0e610883ae2ec2642c226e9ba5d65a9499bcf422d3b362e
epe_channel,,63,0,TEXT.drawing,500556,208f2b3cd8a460565028d105f00e1e720a6ef9945fc8bdedafe44f41128ed095
epe_channel,,66,0,Via4.drawing,78876,4024214c108b797d506cf4545447d7703af6d6ad36519a4a5f5cc943029c5a32
epe_channel,,67,0,Metal5.drawing,17617,ed6b5731b75a623b8af22408f806bd6b8f08b4c8f308208d1515d36da967debb
epe_channel,,67,2,Metal5.pin,1,93ecda971567a49c2065f70adf705f55e242b6bad59e7e3cee7371fdc2fb079b
epe_channel,,67,22,Metal5.filler,39957,128fae6ab368ff0805185c1fe52894475e91d257f7013a60fe5813d7c60fb125
epe_channel,,67,25,Metal5.text,1,6b10102f5d46bae1b254082246bedbc09f471ca2c33903687d30384eada40268
epe_channel,,99,31,Recog.diode,52,ac0cae7f63c8930286b373243e27fbba366875b5c75a81eb1d531ff0094caa6e
epe_channel,,125,0,TopVia1.drawing,7102,9fabbc51c35b897af2f037ff6cd78f667c40d4c3d6f4158edf4f780d1a52c0cc
epe_channel,,126,0,TopMetal1.drawing,3719,4766f18f5ff55a546cc3e47c79c2fb0f1a2b03765b8b03536c6a57d3007b6249
epe_channel,,126,2,TopMetal1.pin,126,287482120526149d2265005002decb1dfe451c1d73be6d1dce64ee73270d9f14
epe_channel,,126,22,TopMetal1.filler,2591,3efa2977fb69d214d5e60175d0e08765b94b304d7a91d79c7b8c175a70538e4c
epe_channel,,126,25,TopMetal1.text,2,915e8b81f42517a5bfa04f192fa3e4d397ddfa280f3d1e65e60b78a11056d119
epe_channel,,189,4,prBoundary.boundary,40474,e7bd2514300cfd0a59cfcf5baa591132b33493e0f232589cb1b99929426f0a37
epe_top,,1,0,Activ.drawing,3426349,f400f717c0ce092c870571473720178d9391e68c41180e5d07c2407e5203db68
epe_top,,1,22,Activ.filler,18358,623aebf6e0521bc21feed3164e720f407ff1f07d9129ffb12149220e036408da
epe_top,,5,0,GatPoly.drawing,2515829,0ba3f079d1b3fc51cf9722c6f673c96a0d63d82717fc0ee72351590cba83ede0
epe_top,,6,0,Cont.drawing,8569777,7ab78f89dcd2192825970082b17c9b15c162db065a59453a6c901143899d903d
epe_top,,8,0,Metal1.drawing,5361909,a1a5a5fa902610bb33c9b802b3b83474a4b91b027d095ca0dc0c9a4d4e51916a
epe_top,,8,2,Metal1.pin,845844,1a9f46f2e8e235b5a832ffbab45eb176a3cc01a69b8dfa92b6b5e49386a23bf9
epe_top,,8,22,Metal1.filler,246006,a5862038f0f34044d505d0a4dd8126da82140144974a0859e73db43a72900758
epe_top,,8,25,Metal1.text,624517,a0ece04aea8bc73a924d8a67637579f8ce2e20709624533424018170fcf8e049
epe_top,,8,29,Metal1.res,240,0888e4a58f513d0d9094c915dd98beceeebc4cd722df9a1124a5b51233f57120
epe_top,,10,0,Metal2.drawing,2582666,ac83c75819f116291468277cf3f3957a036d1f768e83930286ba42a6338d873a
epe_top,,10,2,Metal2.pin,1869566,d009758da81ae0235b8d2fcf09d1d5f3e8746c129caed25027638406b12cd0e9
epe_top,,10,22,Metal2.filler,178684,00c0e70ae288c44cc7165e4545fb97de9ce7c8d80bdf9b64734a3075879353a7
epe_top,,10,25,Metal2.text,1203710,9a2a511580c60cc499828d04dc32e82325d685a346fc58400bf694ae1cfab607
epe_top,,10,29,Metal2.res,327808,ade55820df5e02c3ae428df30505662167b6662448fd10ac43c9f59dcbbcf1b7
epe_top,,14,0,pSD.drawing,915676,9e5f73d5f33d29d0a8673650311e05cbe8cf532fac452ecf1ed80abc70b85be9
epe_top,,16,0,DigiBnd.drawing,218208,d8180dab7688c4c378c3865bb0f57d43bce69241a4e03d6d838e3a4ae8083a27
epe_top,,19,0,Via1.drawing,2024283,44ab3046c8df9b09726f3d6bdb3fb6829e4746a5c4f1af06a20bfc7282883e5a
epe_top,,25,0,SRAM.drawing,188928,7fa313fa8c62247fec63f8adf2d949fdc0a0307b751e9c279bfe5b721da3c82d
epe_top,,29,0,Via2.drawing,1062782,9be3b8d0b82bf79d2c5e0a67bf4f9febce6dcc9aa4ba1422977a51b9baae3fbc
epe_top,,30,0,Metal3.drawing,1150144,6f8b0cc33f84cd59d1032f10c6dd97302458f82a0431c0fbf7529cf90f82f2ab
epe_top,,30,2,Metal3.pin,899652,713f6380dcb28c17301329bfa1013fd5e2427729e7b7e8c03501311693efb0da
epe_top,,30,22,Metal3.filler,139720,08f0a6ab2bd39d96acd372c5f81fcacd70d0c04494a778c12be296ff202df563
epe_top,,30,25,Metal3.text,520772,126bab801851ff88adbfad67e952819e76226586490add069e2fe975702e0930
epe_top,,30,29,Metal3.res,167680,ad962bc69250160682ace48587b9be422a8c95d877f34adf0ab436125f1d8883
epe_top,,31,0,NWell.drawing,623902,53f9a248946264f7bacb64a8f003b5e3693f8f488db70cb62824ebcacdc56bb5
epe_top,,49,0,Via3.drawing,596359,103bfe79139f25261b6df9d5a24a72227ac5d51105eef835af33773fa3991f95
epe_top,,50,0,Metal4.drawing,235342,7179809ca256e54e468588ccc7d46894fa5cb4363bc8a130e915a1389e3b2190
epe_top,,50,2,Metal4.pin,3133,febe9881e9288c44f2b3d7d55a4b75f723b60f3a2706f734c6418a19bbce5441
epe_top,,50,22,Metal4.filler,177832,674c32c415daf3f2d97b913a8fdda3f2dccd7eb4ace95a8fa9afd4180bfab96d
epe_top,,50,25,Metal4.text,3133,09db57b4d32fce6817f3b71f3ebe121e5d6f8acfd074c87aa57bccaad6203043
epe_top,,63,0,TEXT.drawing,2002232,18097af0ab6928cf14fb09b79f225616f28f656896e22a964845a311742cbaf9
epe_top,,66,0,Via4.drawing,337834,8358a3000b658c9291d4fa890d08d2d526d37ac29883dd6c44576722dfcdab59
epe_top,,67,0,Metal5.drawing,100717,4f94e4d1a0800ee85ec6add259db8051728287c7be555ba9f5e066756443120a
epe_top,,67,2,Metal5.pin,4,3c8332e240865b7bf2acb9fdb974b6c40aa1436fa797f442edf2e4913f919da1
epe_top,,67,22,Metal5.filler,214036,890a9125f3a91521bac1a14379f450eb41b17885f607e80bcee645accfd353a3
epe_top,,67,25,Metal5.text,4,274f9a5aea07f4dd88ede28ec02f55a7dbf0e30c032ba37d7f8303ed6c06f7c8
epe_top,,99,31,Recog.diode,216,23bbbed72352d2f6520a2b476d456b6a8460a3cd7013723cba19b6f8118ce9ca
epe_top,,125,0,TopVia1.drawing,41640,74e101b82e9139ac9bd02f87cc5b841ee6c85cd81c498d0a712c6f4a65ccaabf
epe_top,,126,0,TopMetal1.drawing,24648,544ba2b2627671751690e1467aac7e76fda892baac32479827c5cbea27717272
epe_top,,126,2,TopMetal1.pin,504,e0d9454102e31c298d01374f7e4e4342a9c16155184f5011de849f7930219d8a
epe_top,,126,22,TopMetal1.filler,15986,4d6958e86227660d4378be7c1001a8958d8f2a73a6671b21ecee87c2a2463078
epe_top,,126,25,TopMetal1.text,8,5d5b2ce414257c718747d8dbd0cefe580652b2f497e9abcc3c74be086f7bfd66
epe_top,,133,0,TopVia2.drawing,22740,24e69743b1ce9017cc3c1f5457ab0e1803d9c71b05cbd3742c24a9f23487080a
epe_top,,134,0,TopMetal2.drawing,3120,31bba3e71801148aeadcb2abf3b73ecbe52e237767464ce85bf677e32f465206
epe_top,,134,2,TopMetal2.pin,153,9466e0550f0b1ffb54915488f2962676c4fb1f8f80a2f96aa3a56dcbed5bfa59
epe_top,,134,22,TopMetal2.filler,11663,4717a4106326d232d4ac8a313bc24178812c92d4932514e6161bfbff38f689f0
epe_top,,134,25,TopMetal2.text,2,189de46997e6edab1a86552869982942977fde612931ebe8d1960386ea860b33
epe_top,,189,4,prBoundary.boundary,234323,92780c99ac38fa8b8bd6021a6345daca235dc1634966786eff42cdd8c12a6e53
epe_channel,g160,1,0,Activ.drawing,790916,6a985f56c85fa5d2d6526866d356508f4574c9eed248988b47760b252f939f2a
epe_channel,g160,1,22,Activ.filler,1111,df89607b8548f0c955d899a4857aad5d1e7052ec54eff9c0c9d71c6cdb48f46c
epe_channel,g160,5,0,GatPoly.drawing,596150,1dd9290b7898ee8dc76dde8b745b21763d777f9a034023f8a7240a57ba3a04e6
epe_channel,g160,6,0,Cont.drawing,1739974,95b6ea9a2d2619f3781224a63f4d7e441c1f05d40a987266a71c77b20edafb59
epe_channel,g160,8,0,Metal1.drawing,1273862,cfd9c869494db90224a84d4983777557d595c62f24b9dfb25f1895ee760c146a
epe_channel,g160,8,2,Metal1.pin,165541,4a88f62fb63adaf3d8c4616cbef1a49f0cea326deb050664aa04dc420aef7809
epe_channel,g160,8,22,Metal1.filler,39815,79dc993be5ae85c8cdd9a326f614381aef4aafffac15d3316f9e9b231ff58885
epe_channel,g160,8,25,Metal1.text,111086,e7dac5d8497318866158a994c82b0c59a11ba7346775d28fd6a59e0ebc0015c9
epe_channel,g160,8,29,Metal1.res,60,df916ac29b1918787621bb4e73a4a6f27822cc2a0b131ced93274762ca7df420
epe_channel,g160,10,0,Metal2.drawing,605650,6111f05af193ae1e84ae74e8e5d436872c87eff5c3d3421b4b51b091563559b9
epe_channel,g160,10,2,Metal2.pin,467120,d2f4135e0b7e580390192b52046147cab0e8531174617b9e929ad5439b316533
epe_channel,g160,10,22,Metal2.filler,35033,f900681f4c1a8c347bd21199947b8344c014df2f2e3d537a237544e5267c2e69
epe_channel,g160,10,25,Metal2.text,300656,6804301168747a03b1aabaaea3c07f91545caa1f7dcaacea68fe38bdf895ac1b
epe_channel,g160,10,29,Metal2.res,81952,8a97b7f85d9b09541f0c0d8aa62d04bd2dbf080ec2a614fc7eb8ce080f6d686c
epe_channel,g160,14,0,pSD.drawing,191893,c140f5bfdacfcd2b314f6ccd984b9614ba95ca2f85771580c302b1d93c767895
epe_channel,g160,16,0,DigiBnd.drawing,54552,36292ee36c4949f94ff3592dcf3147e2cd866e28dfa89d437bfe2ff84863f1ce
epe_channel,g160,19,0,Via1.drawing,494103,8618bf607bd4287d25ca2971b4ccb61423e134dd4dac8aa0909f1a513d696434
epe_channel,g160,25,0,SRAM.drawing,47232,4c44042c3afe6e8fb8e13614d7df068ec5e9aa7c36935ac8acc32fbb6aebb973
epe_channel,g160,29,0,Via2.drawing,251892,6f2a536cd5b1e3e1a5b540653e1f0b278a747c7c203d17160199f42717008b99
epe_channel,g160,30,0,Metal3.drawing,257739,a6c303156d8fb2011cf236cd87942b3c8da3cc9a8f774bb9a1520efe465c7280
epe_channel,g160,30,2,Metal3.pin,224913,0b65f92a4edc754bd1bf2f689722c28923d1654da8010c1b3faecf9b8a6fe12b
epe_channel,g160,30,22,Metal3.filler,21261,49dcf5129e56ab1aa35c7b5edb37527ff4a8c8a87df97b80447ecd9becda08c9
epe_channel,g160,30,25,Metal3.text,130193,b4a6e5994283c0d9f18f135f6f33cef5a9ad939514b34803809a7defccf16dca
epe_channel,g160,30,29,Metal3.res,41920,179bcb5fbd5c3b551c82ec5564c13c6e2c179b66c8ee71979b8597bf0b71fd0d
epe_channel,g160,31,0,NWell.drawing,137839,8e2041270bfa40e444dd003b42cda544a1043dcbf1ad95bf3d52de1c63c0a085
epe_channel,g160,49,0,Via3.drawing,141364,515e6cb4b6908b20bf6b323ca7a342d40ac27c7e5a6bd94bc2aaea5f59634f13
epe_channel,g160,50,0,Metal4.drawing,41208,dc0de0b1c3aca21da99392b56ee54ccd3d146dc7403bcf8a70f39b3bda9b0f37
epe_channel,g160,50,2,Metal4.pin,512,c8c8561d79d051d0b254ecc0c845d3875cf175dcb79edcb365a4856489ea2020
epe_channel,g160,50,22,Metal4.filler,35572,c8cdb0a2bbf3265fad70049e7b2bec790d2b407efcd6df76854e8cf655a078f0
epe_channel,g160,50,25,Metal4.text,512,9967357de9d00d35e0e610883ae2ec2642c226e9ba5d65a9499bcf422d3b362e
epe_channel,g160,63,0,TEXT.drawing,500520,911b0a922dbc4add705d2c7e411db2d90b483c172cd35af2e6128a5c8e36f095
epe_channel,g160,66,0,Via4.drawing,78610,c403682263dd52bab46d27f07c6991070de0849d5a5b4f654705ff5f34c5e75a
epe_channel,g160,67,0,Metal5.drawing,17041,d634360a0b700223a6a94419e7ea99aeb4879b16628258081da367367e2b6e62
epe_channel,g160,67,2,Metal5.pin,1,93ecda971567a49c2065f70adf705f55e242b6bad59e7e3cee7371fdc2fb079b
epe_channel,g160,67,22,Metal5.filler,39947,10ad33ccc7fc81144cc4dbea0ccf97b7d2cfab7595828dbd0c6d9b0722ff9ba8
epe_channel,g160,67,25,Metal5.text,1,6b10102f5d46bae1b254082246bedbc09f471ca2c33903687d30384eada40268
epe_channel,g160,99,31,Recog.diode,16,7770a48ac74e50958295138ca8e5821400a90ff949341e7d4220dceb700621c4
epe_channel,g160,125,0,TopVia1.drawing,7102,9fabbc51c35b897af2f037ff6cd78f667c40d4c3d6f4158edf4f780d1a52c0cc
epe_channel,g160,126,0,TopMetal1.drawing,3719,4766f18f5ff55a546cc3e47c79c2fb0f1a2b03765b8b03536c6a57d3007b6249
epe_channel,g160,126,2,TopMetal1.pin,126,287482120526149d2265005002decb1dfe451c1d73be6d1dce64ee73270d9f14
epe_channel,g160,126,22,TopMetal1.filler,2591,3efa2977fb69d214d5e60175d0e08765b94b304d7a91d79c7b8c175a70538e4c
epe_channel,g160,126,25,TopMetal1.text,2,915e8b81f42517a5bfa04f192fa3e4d397ddfa280f3d1e65e60b78a11056d119
epe_channel,g160,189,4,prBoundary.boundary,40444,1a382ea5f4f4b4c2e118132028612c39e3efad904044ab3dd097e18f7467c8e7
epe_top,g160,1,0,Activ.drawing,3424099,fe7b7579753f881da85d76e1595137d7c96e2bb38f7ba6a82b322cab0a8be005
epe_top,g160,1,22,Activ.filler,18358,623aebf6e0521bc21feed3164e720f407ff1f07d9129ffb12149220e036408da
epe_top,g160,5,0,GatPoly.drawing,2514539,a22902e46f8c0ffcb39419729b9779ea980f299c4e39473626fff5eb886c350c
epe_top,g160,6,0,Cont.drawing,8556592,8d42dd62aaa6ef50869eb034bf270aa54265447acf0732aff8a34ccf066f58d5
epe_top,g160,8,0,Metal1.drawing,5355670,bc9de31c9d61911d51fe5e6059a27b243836dadbf1f520e3e95b9e19ff1b1e17
epe_top,g160,8,2,Metal1.pin,842383,ca9216779df4e8449638b029214179cc8970891e0957a05cb79371c1ccb31c88
epe_top,g160,8,22,Metal1.filler,246749,82efd008e006214fd02e8e60c506f4757c82c2d454d0e79ec397e390ceb2b88b
epe_top,g160,8,25,Metal1.text,621590,0e9b61dd4dc4b4afef8cf6032f079286e9bf8abf8a826e32e72a978847350a98
epe_top,g160,8,29,Metal1.res,240,0888e4a58f513d0d9094c915dd98beceeebc4cd722df9a1124a5b51233f57120
epe_top,g160,10,0,Metal2.drawing,2570909,a433bc062270ff0c552fddd4cbd6c6538875ef14a7f1115def8847bdd030733d
epe_top,g160,10,2,Metal2.pin,1869566,d009758da81ae0235b8d2fcf09d1d5f3e8746c129caed25027638406b12cd0e9
epe_top,g160,10,22,Metal2.filler,181642,12c780cd80da515a0e0e7a7c779c97fc4c150da0ccfd0d1da4d856e3059e5d7f
epe_top,g160,10,25,Metal2.text,1203710,9a2a511580c60cc499828d04dc32e82325d685a346fc58400bf694ae1cfab607
epe_top,g160,10,29,Metal2.res,327808,ade55820df5e02c3ae428df30505662167b6662448fd10ac43c9f59dcbbcf1b7
epe_top,g160,14,0,pSD.drawing,914910,a961752ad24b8dbddc1d5146f2202ae9a973200b01b87fc36b5799bf5fd1951c
epe_top,g160,16,0,DigiBnd.drawing,218208,d8180dab7688c4c378c3865bb0f57d43bce69241a4e03d6d838e3a4ae8083a27
epe_top,g160,19,0,Via1.drawing,2022188,1b92e322ea0bfd73429b546e1858a7dca320455a7041f68930c9a3112ac9710a
epe_top,g160,25,0,SRAM.drawing,188928,7fa313fa8c62247fec63f8adf2d949fdc0a0307b751e9c279bfe5b721da3c82d
epe_top,g160,29,0,Via2.drawing,1058598,7c10fd43fc006f5dd94e6efb5e6a562112c40db9f7943218ab262d29babf2fef
epe_top,g160,30,0,Metal3.drawing,1137713,f37b055805a5163f42206d7515b2e97501183fcdb2adc3984150b30e63b8752a
epe_top,g160,30,2,Metal3.pin,899652,713f6380dcb28c17301329bfa1013fd5e2427729e7b7e8c03501311693efb0da
epe_top,g160,30,22,Metal3.filler,137102,0ffa4911543b3d582d1ff6a63e850fa03b95639013f910694c8f4bb4d3c943d0
epe_top,g160,30,25,Metal3.text,520772,126bab801851ff88adbfad67e952819e76226586490add069e2fe975702e0930
epe_top,g160,30,29,Metal3.res,167680,ad962bc69250160682ace48587b9be422a8c95d877f34adf0ab436125f1d8883
epe_top,g160,31,0,NWell.drawing,623486,9ef4c2188e3b5689e558bd32934c641c7f9f5e1548077e8f55b53b94cad47b5f
epe_top,g160,49,0,Via3.drawing,592952,b2694ef3f3f0efe65445cfa7eb5dce4967cee985a24ab1050be408d11306660f
epe_top,g160,50,0,Metal4.drawing,224824,0af98f158f0ef5e82b079ac2789b767551c1a5dc661c0ac4b49d1e8565b21872
epe_top,g160,50,2,Metal4.pin,3133,febe9881e9288c44f2b3d7d55a4b75f723b60f3a2706f734c6418a19bbce5441
epe_top,g160,50,22,Metal4.filler,171365,c1239f087774cb32c238fc7ecde625f4f41aa3bacad0d3a8c4b01f3eaeb8799e
epe_top,g160,50,25,Metal4.text,3133,09db57b4d32fce6817f3b71f3ebe121e5d6f8acfd074c87aa57bccaad6203043
epe_top,g160,63,0,TEXT.drawing,2002096,3a8cba2b13527a955575f93920e517132543d3f4799589267bdd31acc6d1e28e
epe_top,g160,66,0,Via4.drawing,335458,d66d82fd26887664bcfaa1543605ce5457b51bd0d4daf2f2bc354be8c3726528
epe_top,g160,67,0,Metal5.drawing,95608,d671f7fe08c0de2d0c5bedd63f4c1ed0fc491d8f58577cfab5ff8c2ec75da4ff
epe_top,g160,67,2,Metal5.pin,4,3c8332e240865b7bf2acb9fdb974b6c40aa1436fa797f442edf2e4913f919da1
epe_top,g160,67,22,Metal5.filler,215118,fffde27182b27f473d2b4a5c9c65054462b19d742d94cdf203755f9ce76dc757
epe_top,g160,67,25,Metal5.text,4,274f9a5aea07f4dd88ede28ec02f55a7dbf0e30c032ba37d7f8303ed6c06f7c8
epe_top,g160,99,31,Recog.diode,80,79fa77baeda2cef7fa1fa36990a23438a9e6e87bd6fe2baad17435db3e1fe775
epe_top,g160,125,0,TopVia1.drawing,41580,40ac984f99019783b039d8fa5088ddfb5c77cc6ecc333ae6eddc3f6b6ca8d2c0
epe_top,g160,126,0,TopMetal1.drawing,24558,768d33de096cbd51a0d82c53837ac6990289dcb2010eed2a502c946fd874734a
epe_top,g160,126,2,TopMetal1.pin,504,e0d9454102e31c298d01374f7e4e4342a9c16155184f5011de849f7930219d8a
epe_top,g160,126,22,TopMetal1.filler,16660,426727b8ea5cc26508123288b44201de9675212b63f6b91662cddf4f5d1f1723
epe_top,g160,126,25,TopMetal1.text,8,5d5b2ce414257c718747d8dbd0cefe580652b2f497e9abcc3c74be086f7bfd66
epe_top,g160,133,0,TopVia2.drawing,22740,24e69743b1ce9017cc3c1f5457ab0e1803d9c71b05cbd3742c24a9f23487080a
epe_top,g160,134,0,TopMetal2.drawing,3120,31bba3e71801148aeadcb2abf3b73ecbe52e237767464ce85bf677e32f465206
epe_top,g160,134,2,TopMetal2.pin,153,9466e0550f0b1ffb54915488f2962676c4fb1f8f80a2f96aa3a56dcbed5bfa59
epe_top,g160,134,22,TopMetal2.filler,11663,4717a4106326d232d4ac8a313bc24178812c92d4932514e6161bfbff38f689f0
epe_top,g160,134,25,TopMetal2.text,2,189de46997e6edab1a86552869982942977fde612931ebe8d1960386ea860b33
epe_top,g160,189,4,prBoundary.boundary,233907,fa7e944fc4ae38f346e76c92b3b2d3854fcee2517dfb940198dc61126648471b

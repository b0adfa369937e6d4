# scripts/mask_list.py, final GDS of revision D, run r14: epe_channel, epe_top, epe_channel g160, epe_top g160
level,grade,layer,datatype,name,shapes,digest
epe_channel,,1,0,Activ.drawing,779565,6848c6d01a56367d97e85f9cedd3714bd221a3ba56e3fcd780a038a35b9b440f
epe_channel,,1,22,Activ.filler,1111,481d11866ddeee9da9910991ed1a269e0956b0b0b648b392ff2a6da5aa9f52d3
epe_channel,,5,0,GatPoly.drawing,592491,8d1aad0430aab21fd066a6779136f12d7c471fbba7a5bc57512c4a357464740a
epe_channel,,6,0,Cont.drawing,1679788,d1ddd667f49f8de8600a2c8d2c7031828ef1bee862efef27254c17fcb950e3ca
epe_channel,,8,0,Metal1.drawing,1265984,4346c89a1d247cc834ca356a649e9ec3f4c334f62703a875e15f573fa3d586bb
epe_channel,,8,2,Metal1.pin,157935,7a661ae525f83838a67868a604550cd59f20111773a7a647b779581238977934
epe_channel,,8,22,Metal1.filler,34685,ff3ae5d06d1cf50da425e6267bf26039a84900f8954a3ddab75449adc33dcc53
epe_channel,,8,25,Metal1.text,103441,d857589604d7ff1d8ac631792d9ff0dc518c612c84be92094616bcf2b41b3ed7
epe_channel,,8,29,Metal1.res,60,4688c9503033a708e6db66890a20acc62f430f124839eec01374dd2058c80096
epe_channel,,10,0,Metal2.drawing,604015,9ddb7d6b0faba31b2da51978fa2d8a14c64eccfd57f577d4aed98206491f9ed4
epe_channel,,10,2,Metal2.pin,467120,025d5b6ccb8226bc25cdf57756ac646a7c5789c5aa270b2e36dbd10ab99d8124
epe_channel,,10,22,Metal2.filler,31610,109a1d96234efb6d11681b5ecc49d96864ff493a8e3720fd4eaa9d8016d90f5a
epe_channel,,10,25,Metal2.text,300656,f1f94f5a71c95a70fafe98b0443b319cf834c610f813bd10aa26b585f922576d
epe_channel,,10,29,Metal2.res,81952,8ba59338e19ae6930a7cb9703858499d1e44db260b61c0dd43d3e3545f48bdb3
epe_channel,,14,0,pSD.drawing,184347,e303aac75633f4f6518a12300efed2384dc3ab9f035ebb1e06e5ba337b1335e1
epe_channel,,16,0,DigiBnd.drawing,54552,66cddd08cd4e8190ac6c72d91ee0d2ff30f0c8668a15569a6b5cc22cdd6b9248
epe_channel,,19,0,Via1.drawing,492615,4cc1a7a4a7c4c72334279477402dd699ecfc5aea4370f8cd8986ab70b5cae417
epe_channel,,25,0,SRAM.drawing,47232,ec8453d311cea82c03a798c58e0b73e46ee53f782959377f6ef1a8552950ebf0
epe_channel,,29,0,Via2.drawing,250191,65c84be09c4c8090a5048930b77132f5ae902344c3ea796dba5a47565dfc9176
epe_channel,,30,0,Metal3.drawing,256632,80a2d5b2724ddf384d587119fe96b0b9b9d57fe9cc0eacedfb57068374a15332
epe_channel,,30,2,Metal3.pin,224913,8285cafc2cb7bb51a85f5954f4fa66f5cef01c2a84ecac961b9a9f5de46d9df8
epe_channel,,30,22,Metal3.filler,18512,b8bf4c7af5ed9f7eb856b24c7d08f3fbc73d498a19743336072d5fd36060cb9c
epe_channel,,30,25,Metal3.text,130193,086e35730af56f2bb1009e811b2d3bca4fc3d39bbb215232f2bdb58d2ce2c627
epe_channel,,30,29,Metal3.res,41920,64b55e01fcae341e9483ec266f59ec72d3c738814e517018c58b844a9b55c85c
epe_channel,,31,0,NWell.drawing,134078,c35c9246348929c880d4d9cb61ca3a2317643c8b30b23bef5703e1a2216d706c
epe_channel,,49,0,Via3.drawing,139877,e0ca955c1c7c09f34f9fa99a5aaefead6058e5a5412cd0c7d645dbc22b2976fe
epe_channel,,50,0,Metal4.drawing,40370,6b92a7de8f16d3b11ffeee8d69ae38696aa108f9d9357f54543d05588b51a926
epe_channel,,50,2,Metal4.pin,512,fe4f98674804c9041a976fb426bbcf2fc31ba9a8e1c48e3c8e212dde4f7d50fa
epe_channel,,50,22,Metal4.filler,33647,2e37221c4106052708492f8a2581cf6b7d5f08fb06ca3e78d548d83c83fc5474
epe_channel,,50,25,Metal4.text,512,0b6915f6277c51ebd3a95a3689b8d5718520fe7ee85cc7812ffb6ee186564b04
epe_channel,,63,0,TEXT.drawing,500566,0d3c998484e6fa58a771bed9737a15861bae5d749ff6387263c384d5c3314890
epe_channel,,66,0,Via4.drawing,77240,0f2e3b8993d8c5e606a8b7c6bd82777c210727e7603ec888a52b92bd714a1993
epe_channel,,67,0,Metal5.drawing,16248,00dd11faca8095116e7e213f75512fdc525e118a6c6a31794afc7a7e1a6860f0
epe_channel,,67,2,Metal5.pin,1,0055af15b6529f0fd250e12b32571f27080010ebffa3a0f24ac0fda75ef2c612
epe_channel,,67,22,Metal5.filler,36592,3675ffd4d68d879ff24639aa0507aa1ad543fc73a35dfe544f7ef9e882e35f71
epe_channel,,67,25,Metal5.text,1,e1a844be04f22691696a4057e6b381c45b182f96c69db7e2a7f135ea805b8f3f
epe_channel,,99,31,Recog.diode,62,219071ddd86dd14a6de7ac715953728628651832a07f61b0c6afd1f2799ab081
epe_channel,,125,0,TopVia1.drawing,6556,16dbefb8195be3429ef532051b64e32c53f288215bd868d87ad3895c2c9b4de8
epe_channel,,126,0,TopMetal1.drawing,3446,11569df5954f083718c362ef6083b69009e1538270c15c352b3eafa02af33d2b
epe_channel,,126,2,TopMetal1.pin,126,5445bb98c02ab2bafd67a99e8302cc375b5f24b3a2ddc4440aaa2a34ce1995ce
epe_channel,,126,22,TopMetal1.filler,2376,189830d01e90a2619882ae2d211fff8534ac8c9956e142e32162211c76e7f17d
epe_channel,,126,25,TopMetal1.text,2,dd465ed9b81e50a018912cdfd363dcdee6911ca16bf105f3419ba1554df9f185
epe_channel,,189,4,prBoundary.boundary,36683,da6e93ee7ce298b5dbf708e9cdda0100cc645473dca903bb5d79d9c82c08dfcc
epe_top,,1,0,Activ.drawing,3364078,942155fd2db9a4f34351dc814e344054414757226c94e447d832fa9a96d19812
epe_top,,1,22,Activ.filler,17612,83b0a2b9fdbef3bdbdc1da55859162b8683d31ecefc66160f1e43d7b1c412069
epe_top,,5,0,GatPoly.drawing,2494843,d90f0ce6a400dfede5bd15ecccdfa4ce6ee040735b7e39d991f48a0be536bf7c
epe_top,,6,0,Cont.drawing,8232248,366a128920e316297fa55da9098ef45387610e4520a16149ea4856fad7863fe2
epe_top,,8,0,Metal1.drawing,5312724,2d723f07329318fb56267841b7c4b7e6d59ad1dbbb7797d74b2ead70e85d0cb1
epe_top,,8,2,Metal1.pin,801533,c1b7a71dfffb106bbfa6d915293d13103ff2ecb0e085de03e258f9e35b475a07
epe_top,,8,22,Metal1.filler,219754,188ea0951ca00de0910ca427e8798db03968d54d667a959303c81a82248d95b9
epe_top,,8,25,Metal1.text,580884,202e30d66620ab9cf9ad5bb28b34661d40be1fadf3288cc002c2f1472019f094
epe_top,,8,29,Metal1.res,240,c7217be1fbf936e3fa70c2458abba9b51c9137e5966075299977db84fcea0c42
epe_top,,10,0,Metal2.drawing,2566205,d902ad17897a9705da8b13000b577fffa861f77feae3837fab51e775824d9dad
epe_top,,10,2,Metal2.pin,1869566,67f5f5cae86bb7a26f251f2fd990b0fdc7ed974b2450475b0a6a93e952fbfc24
epe_top,,10,22,Metal2.filler,162142,fb26301a7116804297275d269320efe36e790676111bd8864b48f4db36797b93
epe_top,,10,25,Metal2.text,1203710,df44b5715b0c170dcf840e34bea0678d2ad2be27b83f0b0e7d23123b7189bb09
epe_top,,10,29,Metal2.res,327808,4034d1a6efaf0f5afeae211ab8f80fd0afa421bcf2447f4cf2177bc1b4fefd0c
epe_top,,14,0,pSD.drawing,875172,6a82011731cf7d1ef42e770f37c8fa859492fa2b4e0eb1d0e433054c4d8179e6
epe_top,,16,0,DigiBnd.drawing,218208,8507e184c3d4933e3c7162e89a2ad2fcdfd9ecf9b6fb75d89610baf4459d5a09
epe_top,,19,0,Via1.drawing,2014826,be8801c810c00f5c11a97cfe689bfae662184e28a2f1e1754c3623ca5ec64f69
epe_top,,25,0,SRAM.drawing,188928,d224a863f2394a73e7e3e2188c6fb446ed03c98c2144a74ab91ae3d7467ba241
epe_top,,29,0,Via2.drawing,1052495,8b23be44b198892436a0edf1f47d3fbb27a174247f35529e0eafde006cc8e07e
epe_top,,30,0,Metal3.drawing,1135709,bda944bd1a8bff9375755188ff1efee80b2cefa20cd58302fb1da9f47fdb256a
epe_top,,30,2,Metal3.pin,899652,31fdf5e2b2027f5d9d3a2fee0352459febdfe705efa58e163feb7a8d1a7ad67e
epe_top,,30,22,Metal3.filler,123306,d873e93e1ac9912c2c7c3b90592bf46f98a756ccd952250126860b3072cb2b36
epe_top,,30,25,Metal3.text,520772,2e45ebc5d62686e1a35dce250dd6447f59847b3cf33756197e953dd0f2adad42
epe_top,,30,29,Metal3.res,167680,16060908b350663a6edc877a82e08fbf4965f9fcf2ea00ccfbafcb0a324fadb8
epe_top,,31,0,NWell.drawing,603668,e556f2a7e5f3d1a4c5a7ca88e7426e1bb91de2a74ddb9c78f99e3439569d1fab
epe_top,,49,0,Via3.drawing,587156,f7a024a02e2bcf1448b44b81ba08d5907925ec9a087de2a354fd1745185ebb01
epe_top,,50,0,Metal4.drawing,223828,1506b559a6becd36a1afdb8c5d90b39dd4e64484ebdbb5eed9d42a4b00248496
epe_top,,50,2,Metal4.pin,3133,fe269dfee5b71dd324af732ce2f99fc7b5bcde7e24e430975e77e6a829462458
epe_top,,50,22,Metal4.filler,163071,db6fd6b72b3758ef6e01424826ec668d402044b01d874d3dc127c9318631ca50
epe_top,,50,25,Metal4.text,3133,d4f945d3013a89a3b27fb8fcbec5f6578944a6a605574a46e2147c90100477bc
epe_top,,63,0,TEXT.drawing,2002270,cedd84720175887a06c755822d1694f3931f8dade945cf08d8055259b00cd2dd
epe_top,,66,0,Via4.drawing,329906,0aa091f689db980c3aba7263d478eae4e692cc2c720a5b86a49844e1ee0ba00a
epe_top,,67,0,Metal5.drawing,93465,59e05910dcc69bcdf06734f768ee140370a495a139f99aae71090e93d2f07af1
epe_top,,67,2,Metal5.pin,4,cb6a60520d7841e9d8c352f2d214f2f1142709177e3a082f783542df2295798f
epe_top,,67,22,Metal5.filler,197569,878aac6eed6caa6e07e8637b435e2f75840a5d3abd20bd42312e947aaf2c25c6
epe_top,,67,25,Metal5.text,4,8aaced661605ab38c1a762ea7964d89ee92ba4af533a69faff684e95cdf5656f
epe_top,,99,31,Recog.diode,254,664b392f6455ab51012a5550ab1d4b9d59aeafbcbeac61d370a9031ec8192cce
epe_top,,125,0,TopVia1.drawing,38516,fd7a7827ff53a0b726f25d8c9ee59ea71e011d42d5367cfdb4be7b64e4153fa7
epe_top,,126,0,TopMetal1.drawing,22846,2d2871dbf7a45c463060b479854fb60453e19ccaf131e2085d857f65db3dc844
epe_top,,126,2,TopMetal1.pin,504,4198af79031e4586b90c2ef459122513d33f39b7539b0a0eeb08dfdfd8cf8b41
epe_top,,126,22,TopMetal1.filler,15489,de2a9474617fde0f69d433c00a6bdcf8646a0729a98356f514fc8f0aa68194d4
epe_top,,126,25,TopMetal1.text,8,e6e6f814e434ca3fbdf7feba6fd6d0b54fc87bfe3afb55de2e43f47a1517fbd4
epe_top,,133,0,TopVia2.drawing,21558,fb9ace4ead5ffa13816a749ad513652be729977d084d25b8236a0a1c8d5f11ff
epe_top,,134,0,TopMetal2.drawing,2976,64f5db8ea17c6beecba7c030e87fdbed6031f50e32ec4a66aae3e38336bfa25f
epe_top,,134,2,TopMetal2.pin,144,d359ba0690f06a3460c7fe9bb4a18d868612a549dcd2cbf4024c4ed49fd54b63
epe_top,,134,22,TopMetal2.filler,10682,b715bce9d72b07ccf327dae584292e9967906633fb168dd62365b79d78b6166a
epe_top,,134,25,TopMetal2.text,2,189de46997e6edab1a86552869982942977fde612931ebe8d1960386ea860b33
epe_top,,189,4,prBoundary.boundary,214089,b6a47de4e0aaf6a07224687bab3050421785f050d866c1a958e0b8746a884324
epe_channel,g160,1,0,Activ.drawing,779016,3086dcf967655cc93b463b8d385e3c80eebe1e9f5bd47c3dddbe11c595f8eb4c
epe_channel,g160,1,22,Activ.filler,1111,481d11866ddeee9da9910991ed1a269e0956b0b0b648b392ff2a6da5aa9f52d3
epe_channel,g160,5,0,GatPoly.drawing,592186,9ef1db1d79244dbb21d57b16a70e7821cd259452d902a4ce205a554cc3465699
epe_channel,g160,6,0,Cont.drawing,1681162,84762d05bf91dbbe141014b733408eb80ed8f091c8b661c6075ada432d648856
epe_channel,g160,8,0,Metal1.drawing,1265351,82ea10fd6844f074517ad90c0549c8197781f0f65d3afeaf013fe209ed7ce838
epe_channel,g160,8,2,Metal1.pin,157546,e6290d3eda85fd62f9982eb82715bcf9e2f5c03c484e022496d134ec28fc54ba
epe_channel,g160,8,22,Metal1.filler,34713,4f707263b663c586e1dfc7c26c9b9789d01c1afa41833f0d6fb0085db01123d3
epe_channel,g160,8,25,Metal1.text,103072,94236a482f773c87fa5cb8357cc57c3c1f80619ea32959db1916b05bc892fd5d
epe_channel,g160,8,29,Metal1.res,60,4688c9503033a708e6db66890a20acc62f430f124839eec01374dd2058c80096
epe_channel,g160,10,0,Metal2.drawing,603567,4275078dcc490c370d9c98eef201131bf81a3d4e92d21ca07c0b14a1a0f480bf
epe_channel,g160,10,2,Metal2.pin,467120,025d5b6ccb8226bc25cdf57756ac646a7c5789c5aa270b2e36dbd10ab99d8124
epe_channel,g160,10,22,Metal2.filler,31363,7e3ce0cb5112b18b0a8a529469dcceec06183da5c2385b6cfa9e7bd8a7400d93
epe_channel,g160,10,25,Metal2.text,300656,f1f94f5a71c95a70fafe98b0443b319cf834c610f813bd10aa26b585f922576d
epe_channel,g160,10,29,Metal2.res,81952,8ba59338e19ae6930a7cb9703858499d1e44db260b61c0dd43d3e3545f48bdb3
epe_channel,g160,14,0,pSD.drawing,184032,9b01118d0490f99c19059b6281189ae1dd44eba6289e056d60d2471762a643c1
epe_channel,g160,16,0,DigiBnd.drawing,54552,66cddd08cd4e8190ac6c72d91ee0d2ff30f0c8668a15569a6b5cc22cdd6b9248
epe_channel,g160,19,0,Via1.drawing,492582,57657cca8c2f13f304597065d05b4e782c40836ba6925305d77e2769fa10a07a
epe_channel,g160,25,0,SRAM.drawing,47232,ec8453d311cea82c03a798c58e0b73e46ee53f782959377f6ef1a8552950ebf0
epe_channel,g160,29,0,Via2.drawing,249823,91004022f987a20545ea4b5ad39165b6bf3de33f8782e89ac2d4770e397b8971
epe_channel,g160,30,0,Metal3.drawing,256275,f467abd43c86430b7c9d3f0e07b4b7affcd6c7249770f284811dc4db0be79e65
epe_channel,g160,30,2,Metal3.pin,224913,8285cafc2cb7bb51a85f5954f4fa66f5cef01c2a84ecac961b9a9f5de46d9df8
epe_channel,g160,30,22,Metal3.filler,18351,43ad4d9147bc843b67cc2d909ea123558cc7363c377d3007c08d26ee675501fb
epe_channel,g160,30,25,Metal3.text,130193,086e35730af56f2bb1009e811b2d3bca4fc3d39bbb215232f2bdb58d2ce2c627
epe_channel,g160,30,29,Metal3.res,41920,64b55e01fcae341e9483ec266f59ec72d3c738814e517018c58b844a9b55c85c
epe_channel,g160,31,0,NWell.drawing,133910,33d48fa7416d84c62883c02e6a8e369b7a010d9929434fce22a9430334b225d8
epe_channel,g160,49,0,Via3.drawing,139998,0b70b29cb149af49ffbd7f8e0ebe55c3f64bfa9f637bcfd4eb4443c36ca8dc19
epe_channel,g160,50,0,Metal4.drawing,40602,ffab8d3f6690649e187403e4d9a276f6daaaa45fb2ea4e60a89db839194860d4
epe_channel,g160,50,2,Metal4.pin,512,fe4f98674804c9041a976fb426bbcf2fc31ba9a8e1c48e3c8e212dde4f7d50fa
epe_channel,g160,50,22,Metal4.filler,33220,bb456b6f8bd1d7a55261b4b53fab0c7eb528258b42ea67add93ce5a13c589e1e
epe_channel,g160,50,25,Metal4.text,512,0b6915f6277c51ebd3a95a3689b8d5718520fe7ee85cc7812ffb6ee186564b04
epe_channel,g160,63,0,TEXT.drawing,500512,06f05a350b0bc4f3b8984defb010343cc042280070dbae8ddc2b5e863fcb4db6
epe_channel,g160,66,0,Via4.drawing,77263,9949913903e3cdb14f991478403928f922de9b8283d40b731cc93336b0563987
epe_channel,g160,67,0,Metal5.drawing,16234,fd12f5ce66ba16e0c050d9fcdf9b10f8c0374680200a20b529461a470d0d5086
epe_channel,g160,67,2,Metal5.pin,1,0055af15b6529f0fd250e12b32571f27080010ebffa3a0f24ac0fda75ef2c612
epe_channel,g160,67,22,Metal5.filler,36718,14632fb8095c5e88b4e407699256e33bdfee5b77b5f4191a36c50b2a126c6be9
epe_channel,g160,67,25,Metal5.text,1,e1a844be04f22691696a4057e6b381c45b182f96c69db7e2a7f135ea805b8f3f
epe_channel,g160,99,31,Recog.diode,8,3e5609b191f8ea1dde6a071adf21a6627ee8406c4dbaec53ffcd0218126f9fd5
epe_channel,g160,125,0,TopVia1.drawing,6556,16dbefb8195be3429ef532051b64e32c53f288215bd868d87ad3895c2c9b4de8
epe_channel,g160,126,0,TopMetal1.drawing,3446,11569df5954f083718c362ef6083b69009e1538270c15c352b3eafa02af33d2b
epe_channel,g160,126,2,TopMetal1.pin,126,5445bb98c02ab2bafd67a99e8302cc375b5f24b3a2ddc4440aaa2a34ce1995ce
epe_channel,g160,126,22,TopMetal1.filler,2376,189830d01e90a2619882ae2d211fff8534ac8c9956e142e32162211c76e7f17d
epe_channel,g160,126,25,TopMetal1.text,2,dd465ed9b81e50a018912cdfd363dcdee6911ca16bf105f3419ba1554df9f185
epe_channel,g160,189,4,prBoundary.boundary,36515,eb37f4caed87a6c04eba92e86e1920c401095ce70c574915ca53ff57c618cc11
epe_top,g160,1,0,Activ.drawing,3360501,7ec0a9dfedd753b5692c3979f8c7a1b0b0e66433f77b16760360f7e842be6de3
epe_top,g160,1,22,Activ.filler,17612,83b0a2b9fdbef3bdbdc1da55859162b8683d31ecefc66160f1e43d7b1c412069
epe_top,g160,5,0,GatPoly.drawing,2492799,19e7ecd51166cd3194f073c492d65e0afc5ceb1c95e275804a38efcc870a5e03
epe_top,g160,6,0,Cont.drawing,8250313,249238df2233bb4b14b6f9744b5955e0c4a949f5c3abf82885fca6978e1dc099
epe_top,g160,8,0,Metal1.drawing,5308419,9fdeb4d893ff7f072ea97835c1d5b32adfac4f3b6cb243b69edd125331448366
epe_top,g160,8,2,Metal1.pin,798339,6bf530cff58ec337c8898d831b0b41d0f668d228dda929ba29c5e6318d62ce6d
epe_top,g160,8,22,Metal1.filler,219765,25c65bacbe9e8440117e8a2c2812f5b399ef2a09e7bcaf98f0cffb28da988d6a
epe_top,g160,8,25,Metal1.text,578373,5e177fb0fc18bd890c8d221b44668fa69e0e41d52374d1dfc1723cb62e5baaa8
epe_top,g160,8,29,Metal1.res,240,c7217be1fbf936e3fa70c2458abba9b51c9137e5966075299977db84fcea0c42
epe_top,g160,10,0,Metal2.drawing,2563898,34aa5a0588889c68bdfcfd2ca7a0ce415bb726abde8c0f9c2ec0107e57dd2bf5
epe_top,g160,10,2,Metal2.pin,1869566,67f5f5cae86bb7a26f251f2fd990b0fdc7ed974b2450475b0a6a93e952fbfc24
epe_top,g160,10,22,Metal2.filler,160497,93e2ae79243e47ecb972999bf3705ff54a0bbc7f7f770e95ee486cf35d2e2b16
epe_top,g160,10,25,Metal2.text,1203710,df44b5715b0c170dcf840e34bea0678d2ad2be27b83f0b0e7d23123b7189bb09
epe_top,g160,10,29,Metal2.res,327808,4034d1a6efaf0f5afeae211ab8f80fd0afa421bcf2447f4cf2177bc1b4fefd0c
epe_top,g160,14,0,pSD.drawing,873115,e3f1acbce5ceb4466a5b8e52533f195ec75f7fc2da04bcadcef5f5b7a75a8ae9
epe_top,g160,16,0,DigiBnd.drawing,218208,8507e184c3d4933e3c7162e89a2ad2fcdfd9ecf9b6fb75d89610baf4459d5a09
epe_top,g160,19,0,Via1.drawing,2014421,f20b907671d2945a03232d7a263ac83e6cce3fca4f303b7164df7a9d0c541247
epe_top,g160,25,0,SRAM.drawing,188928,d224a863f2394a73e7e3e2188c6fb446ed03c98c2144a74ab91ae3d7467ba241
epe_top,g160,29,0,Via2.drawing,1050657,7b8815d64f61ececc1a09ea175d22d9064318da9180a7bfdefd4da33f4b8de52
epe_top,g160,30,0,Metal3.drawing,1133715,d32e26d07724cd949eb60fcfd285a841d367784c0cd2b88bebc94392edee44df
epe_top,g160,30,2,Metal3.pin,899652,31fdf5e2b2027f5d9d3a2fee0352459febdfe705efa58e163feb7a8d1a7ad67e
epe_top,g160,30,22,Metal3.filler,123510,285880ce468bc8ac83ffbfdcbb34857eedc09f2dbcb23ef67d0e5cccc493fc8b
epe_top,g160,30,25,Metal3.text,520772,2e45ebc5d62686e1a35dce250dd6447f59847b3cf33756197e953dd0f2adad42
epe_top,g160,30,29,Metal3.res,167680,16060908b350663a6edc877a82e08fbf4965f9fcf2ea00ccfbafcb0a324fadb8
epe_top,g160,31,0,NWell.drawing,602619,f50914e60d3563a46329c106da357e67ca687c0180e9f332b02606e87881b042
epe_top,g160,49,0,Via3.drawing,587583,624655c3b8e1add653abba8a48c8d29c4155becea15792c138316d367812dc94
epe_top,g160,50,0,Metal4.drawing,224637,45b91dfd47a3bc8829d221af7c058cfc3bfdf217cfb1447219dcb9d7ab19abf9
epe_top,g160,50,2,Metal4.pin,3133,fe269dfee5b71dd324af732ce2f99fc7b5bcde7e24e430975e77e6a829462458
epe_top,g160,50,22,Metal4.filler,160678,89de3492cd067f523e265e28cd9fcc3d589d71692dbdca9707a3906cd29579e3
epe_top,g160,50,25,Metal4.text,3133,d4f945d3013a89a3b27fb8fcbec5f6578944a6a605574a46e2147c90100477bc
epe_top,g160,63,0,TEXT.drawing,2002076,d3adf63c09a2ec6eeaf8bdfc553eaeb2d7ded7ab25aa7746fea0332cf79a3f9c
epe_top,g160,66,0,Via4.drawing,330371,1e452fc1837d35c4ffeae38e667c8ca4b63574f7fac6bc8003e4c706ff75277b
epe_top,g160,67,0,Metal5.drawing,94377,17198de470426f8aac866a3379138c94c348f9cf3466918af0f1cdb08e3886ef
epe_top,g160,67,2,Metal5.pin,4,cb6a60520d7841e9d8c352f2d214f2f1142709177e3a082f783542df2295798f
epe_top,g160,67,22,Metal5.filler,198028,b6558519d3e6f571c116f6bbf9c4aeb7ba52039cef9b68aab04291a069d8e140
epe_top,g160,67,25,Metal5.text,4,8aaced661605ab38c1a762ea7964d89ee92ba4af533a69faff684e95cdf5656f
epe_top,g160,99,31,Recog.diode,60,72f6bfbc9d2ee90d0119174f048c7a60045c41d2f198f52c43c6e0aed3fec6e5
epe_top,g160,125,0,TopVia1.drawing,38678,61b1eeb5fff409d1d37075f3cd8bfe35b1352d420f2c94e22cd9573fdf016f1d
epe_top,g160,126,0,TopMetal1.drawing,23090,3fde81f28e44a47ab1174d99c8720ae66ffc7995e76dcade760cd2dcf5f1012c
epe_top,g160,126,2,TopMetal1.pin,504,4198af79031e4586b90c2ef459122513d33f39b7539b0a0eeb08dfdfd8cf8b41
epe_top,g160,126,22,TopMetal1.filler,15276,3922c3bb152c27bc587e753f3b7795b2b51717a8b31fd5ab6bd61596b23d7cf9
epe_top,g160,126,25,TopMetal1.text,8,e6e6f814e434ca3fbdf7feba6fd6d0b54fc87bfe3afb55de2e43f47a1517fbd4
epe_top,g160,133,0,TopVia2.drawing,21558,fb9ace4ead5ffa13816a749ad513652be729977d084d25b8236a0a1c8d5f11ff
epe_top,g160,134,0,TopMetal2.drawing,2976,64f5db8ea17c6beecba7c030e87fdbed6031f50e32ec4a66aae3e38336bfa25f
epe_top,g160,134,2,TopMetal2.pin,144,d359ba0690f06a3460c7fe9bb4a18d868612a549dcd2cbf4024c4ed49fd54b63
epe_top,g160,134,22,TopMetal2.filler,10682,b715bce9d72b07ccf327dae584292e9967906633fb168dd62365b79d78b6166a
epe_top,g160,134,25,TopMetal2.text,2,189de46997e6edab1a86552869982942977fde612931ebe8d1960386ea860b33
epe_top,g160,189,4,prBoundary.boundary,213036,995a9fb9a1c45ab2d89b32eaddaa9307da36dc1764a3885e9973f8585a9913cc

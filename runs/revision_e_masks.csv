# scripts/mask_list.py, final GDS of revision E, run r15: epe_channel, epe_top, epe_channel g160, epe_top g160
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
epe_top,,1,0,Activ.drawing,3364131,d95284a25fb2acb04252b9f9db58182210862a4b21f83fc627f0acac0d6b9a0e
epe_top,,1,22,Activ.filler,17612,83b0a2b9fdbef3bdbdc1da55859162b8683d31ecefc66160f1e43d7b1c412069
epe_top,,5,0,GatPoly.drawing,2494846,4d07aa998676814371ee6cd1a19c81cf1675dbd3bae10bb5013b7434818b80c1
epe_top,,6,0,Cont.drawing,8230892,e64cc22f430bb82d8df03e9eeefe68d2cffb4450d32fcdf0c3362b45912a0644
epe_top,,8,0,Metal1.drawing,5312653,6c7f5bb91f7a421cd11a315768dc7be72779832033e93ac430563b18f274d736
epe_top,,8,2,Metal1.pin,801524,70c74efad582a29e2b59f4d61ef266d315241633bda6ad7711b8867ff7b729e5
epe_top,,8,22,Metal1.filler,219791,ec57e481ea7350a634b64b1d58deb649bda9f9fb2dc3c02e94d5276553355da2
epe_top,,8,25,Metal1.text,580887,33c7e572aaed35039913d4fa39d775d0de90a6c0e46a1988e0bd000d610de548
epe_top,,8,29,Metal1.res,240,c7217be1fbf936e3fa70c2458abba9b51c9137e5966075299977db84fcea0c42
epe_top,,10,0,Metal2.drawing,2566067,0771094f969c35e95857cc8b6219c0b1b1635206a02fbedfedc6f1d85902955f
epe_top,,10,2,Metal2.pin,1869566,67f5f5cae86bb7a26f251f2fd990b0fdc7ed974b2450475b0a6a93e952fbfc24
epe_top,,10,22,Metal2.filler,160971,0bb9078b5dc7ead0a5fe61a2f06b99562008a11f70810452a8853b8772c05362
epe_top,,10,25,Metal2.text,1203710,df44b5715b0c170dcf840e34bea0678d2ad2be27b83f0b0e7d23123b7189bb09
epe_top,,10,29,Metal2.res,327808,4034d1a6efaf0f5afeae211ab8f80fd0afa421bcf2447f4cf2177bc1b4fefd0c
epe_top,,14,0,pSD.drawing,875224,362e47d259e83ce43cde878228ed66b928943aa4a238ef51149e07cffbc5a9c7
epe_top,,16,0,DigiBnd.drawing,218208,8507e184c3d4933e3c7162e89a2ad2fcdfd9ecf9b6fb75d89610baf4459d5a09
epe_top,,19,0,Via1.drawing,2014777,9d698e38028e94a70351bbd21039e7a336fd3dfb41119b5005040ad89068350d
epe_top,,25,0,SRAM.drawing,188928,d224a863f2394a73e7e3e2188c6fb446ed03c98c2144a74ab91ae3d7467ba241
epe_top,,29,0,Via2.drawing,1052408,841e0d101fb9e57fe15b31902167794ba608309cc0539b2a19fc755d3e230bb2
epe_top,,30,0,Metal3.drawing,1135185,9fccce06524858a14889e346158bbf36af1df358c5435768f7dae93ac6d5385e
epe_top,,30,2,Metal3.pin,899652,31fdf5e2b2027f5d9d3a2fee0352459febdfe705efa58e163feb7a8d1a7ad67e
epe_top,,30,22,Metal3.filler,124124,799720c84d01983bc2f693f8474deb69fa541dacde2cd2d8276bd4b102f4c215
epe_top,,30,25,Metal3.text,520772,2e45ebc5d62686e1a35dce250dd6447f59847b3cf33756197e953dd0f2adad42
epe_top,,30,29,Metal3.res,167680,16060908b350663a6edc877a82e08fbf4965f9fcf2ea00ccfbafcb0a324fadb8
epe_top,,31,0,NWell.drawing,603694,caa5415361bb61131482911f567d7b3ff782324713f2c45eeefa57acd473e4bf
epe_top,,49,0,Via3.drawing,586953,73bb6b77d0e85f25cacdd1097a9531e59d5fb043b0bad33e814ae72246f4830d
epe_top,,50,0,Metal4.drawing,223880,6b935224051c8ea6f24c22c6c3c0c99901df902f8207d497db3e6007ad9657e3
epe_top,,50,2,Metal4.pin,3133,fe269dfee5b71dd324af732ce2f99fc7b5bcde7e24e430975e77e6a829462458
epe_top,,50,22,Metal4.filler,161828,f6f29291543a59e39ddbbd44fcb4dbcba9c58899bb789b5e5cace1f2f1794de4
epe_top,,50,25,Metal4.text,3133,d4f945d3013a89a3b27fb8fcbec5f6578944a6a605574a46e2147c90100477bc
epe_top,,63,0,TEXT.drawing,2002268,0c737b7be228812815772574a6e41ab8fbe5169fd49f5e2696cf3215bfcc8bab
epe_top,,66,0,Via4.drawing,330152,132c092e04927348e40927275c6c88e6d5b1cb062e9975791342d70b088b900a
epe_top,,67,0,Metal5.drawing,93914,23905b08fb9b11af1eca6f0952bf01b41d2186d9d060b00e09134ff96b51e418
epe_top,,67,2,Metal5.pin,4,cb6a60520d7841e9d8c352f2d214f2f1142709177e3a082f783542df2295798f
epe_top,,67,22,Metal5.filler,197302,4d85fa720348b8799e1fdabff34a5ff169fe9a73f9bac698d9389f5a48fdab63
epe_top,,67,25,Metal5.text,4,8aaced661605ab38c1a762ea7964d89ee92ba4af533a69faff684e95cdf5656f
epe_top,,99,31,Recog.diode,252,4f788f5974d252d41b644defe0a1a9d01a21f9e746c11d2236ea3255aee6c8d8
epe_top,,125,0,TopVia1.drawing,38532,d5ecbe2afc279d7714d19e7084f49b61895ca33958b439a5a302a5f80a9cd843
epe_top,,126,0,TopMetal1.drawing,22870,faee4c90bf88aef66b7bc83d56c85d30efbefe17b3bf23ee586b3c0892becfd7
epe_top,,126,2,TopMetal1.pin,504,4198af79031e4586b90c2ef459122513d33f39b7539b0a0eeb08dfdfd8cf8b41
epe_top,,126,22,TopMetal1.filler,15346,cb74c7d66b36ff13e40576645ca7d21760f5bc065acd5b76208b520bed099aa1
epe_top,,126,25,TopMetal1.text,8,e6e6f814e434ca3fbdf7feba6fd6d0b54fc87bfe3afb55de2e43f47a1517fbd4
epe_top,,133,0,TopVia2.drawing,21558,fb9ace4ead5ffa13816a749ad513652be729977d084d25b8236a0a1c8d5f11ff
epe_top,,134,0,TopMetal2.drawing,2976,64f5db8ea17c6beecba7c030e87fdbed6031f50e32ec4a66aae3e38336bfa25f
epe_top,,134,2,TopMetal2.pin,144,d359ba0690f06a3460c7fe9bb4a18d868612a549dcd2cbf4024c4ed49fd54b63
epe_top,,134,22,TopMetal2.filler,10682,b715bce9d72b07ccf327dae584292e9967906633fb168dd62365b79d78b6166a
epe_top,,134,25,TopMetal2.text,2,189de46997e6edab1a86552869982942977fde612931ebe8d1960386ea860b33
epe_top,,189,4,prBoundary.boundary,214115,f7c661db8f256bdea2d6004c11c60135f27d86a58ad38e9e20609e4bfa548957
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
epe_top,g160,1,0,Activ.drawing,3360477,7507b8ba51ae3f0f2cb424a0c43a55cffe0fdf5c5593f81013a4e03db78a33ad
epe_top,g160,1,22,Activ.filler,17612,83b0a2b9fdbef3bdbdc1da55859162b8683d31ecefc66160f1e43d7b1c412069
epe_top,g160,5,0,GatPoly.drawing,2492785,93dadd2925e485df901ed02833e962ab78293e23d9e96345ee8559461e3c895d
epe_top,g160,6,0,Cont.drawing,8249111,d654f292123b03109f9bb4c5176205c2fb72659745ee2f2d40e9e271c14a0b11
epe_top,g160,8,0,Metal1.drawing,5308353,5a2b93d27475512452d68eab1f014ac29e7a1f3dda907f4a4f21550d55cc0ea4
epe_top,g160,8,2,Metal1.pin,798302,9cbb760a8536be488798d64780bf022fd05e04f67d07e668c8c14a4ae70024db
epe_top,g160,8,22,Metal1.filler,219791,6d8c20fb88666563d108b8eb2eb2b0c3ad42be2fde1e81aa6affee5c92d7e3bb
epe_top,g160,8,25,Metal1.text,578342,71146d45ea93b9246cbe28de5485e68fe9e7b8be7cb0ea049a9cd56c5053b952
epe_top,g160,8,29,Metal1.res,240,c7217be1fbf936e3fa70c2458abba9b51c9137e5966075299977db84fcea0c42
epe_top,g160,10,0,Metal2.drawing,2563855,79b885c0e5179eac13de022f4e0c5bc4ecdefa3582ea32f2cbe0918f81ad0bb3
epe_top,g160,10,2,Metal2.pin,1869566,67f5f5cae86bb7a26f251f2fd990b0fdc7ed974b2450475b0a6a93e952fbfc24
epe_top,g160,10,22,Metal2.filler,159437,4c1e59710b457dffd14ab3eb8ae7728ccc0ab335398985f2b5fe1e7943dfda9e
epe_top,g160,10,25,Metal2.text,1203710,df44b5715b0c170dcf840e34bea0678d2ad2be27b83f0b0e7d23123b7189bb09
epe_top,g160,10,29,Metal2.res,327808,4034d1a6efaf0f5afeae211ab8f80fd0afa421bcf2447f4cf2177bc1b4fefd0c
epe_top,g160,14,0,pSD.drawing,873107,569af02bd37b99dd67993192ad49ba3cbde1d7af032c571023a749376b73d556
epe_top,g160,16,0,DigiBnd.drawing,218208,8507e184c3d4933e3c7162e89a2ad2fcdfd9ecf9b6fb75d89610baf4459d5a09
epe_top,g160,19,0,Via1.drawing,2014398,95eec192629bf524126f1fe897d41fa10ebfa57eba2224c4aff4d6ca51091cb8
epe_top,g160,25,0,SRAM.drawing,188928,d224a863f2394a73e7e3e2188c6fb446ed03c98c2144a74ab91ae3d7467ba241
epe_top,g160,29,0,Via2.drawing,1050819,2e4f1565f36a91bfb9bc649cf7cca8a731a287c17ec87a030ee9a19c9ba5ad42
epe_top,g160,30,0,Metal3.drawing,1133886,7edb6dfe3ec9b7eda1ce5d97c40bed827d7420f47426c3d2d5479b056e94c2fb
epe_top,g160,30,2,Metal3.pin,899652,31fdf5e2b2027f5d9d3a2fee0352459febdfe705efa58e163feb7a8d1a7ad67e
epe_top,g160,30,22,Metal3.filler,123300,50b1316ea0266154be59d68db00a464e3b3be65156807b3071e98ce9fa5872e4
epe_top,g160,30,25,Metal3.text,520772,2e45ebc5d62686e1a35dce250dd6447f59847b3cf33756197e953dd0f2adad42
epe_top,g160,30,29,Metal3.res,167680,16060908b350663a6edc877a82e08fbf4965f9fcf2ea00ccfbafcb0a324fadb8
epe_top,g160,31,0,NWell.drawing,602615,e8d22652215f713d82a7939e873ca548982f098dcaf1eea0570b2d0e39bd3f9a
epe_top,g160,49,0,Via3.drawing,587507,101ade894ccdbcd4a0c25e744c6af88d012c89c300fbaaf4a310a3394e5902bb
epe_top,g160,50,0,Metal4.drawing,224365,054bca46133e41ba5a431f78846167f889cccabb278ad2a3519a90ba840a8628
epe_top,g160,50,2,Metal4.pin,3133,fe269dfee5b71dd324af732ce2f99fc7b5bcde7e24e430975e77e6a829462458
epe_top,g160,50,22,Metal4.filler,162195,0f7c234392e2b8fbec5fcd637168d046a866c65fa94a27873930d0d6e7780a31
epe_top,g160,50,25,Metal4.text,3133,d4f945d3013a89a3b27fb8fcbec5f6578944a6a605574a46e2147c90100477bc
epe_top,g160,63,0,TEXT.drawing,2002074,a2c3394c759aded3287602a16507de027ee64ea3bde4ded09a4c232d6a42ea87
epe_top,g160,66,0,Via4.drawing,330305,091212eca1a4127a486d1b26ad3dc64097fda4886fa44ad945ab930226290ebf
epe_top,g160,67,0,Metal5.drawing,94299,07438fbed76531629b76e6c7b78bb3eb3e1733fff885d63e10daa830a40f82e4
epe_top,g160,67,2,Metal5.pin,4,cb6a60520d7841e9d8c352f2d214f2f1142709177e3a082f783542df2295798f
epe_top,g160,67,22,Metal5.filler,197954,8873b21dc0076a41bf2c97f788c98aad6a6cedf462a216a28123f3bb90e6b903
epe_top,g160,67,25,Metal5.text,4,8aaced661605ab38c1a762ea7964d89ee92ba4af533a69faff684e95cdf5656f
epe_top,g160,99,31,Recog.diode,58,86f8c9a97557d34988dda3ccf6c409f431970e0824e6d74afed445f3c15b9415
epe_top,g160,125,0,TopVia1.drawing,38675,affc5886c4f428e36f27e5bbd6dbac821094a93b01245c71eba2dd9497498d2f
epe_top,g160,126,0,TopMetal1.drawing,23085,b904fd0e08277a56cd6dc8c78d45ab4bbaaee406f97e866a161b2b1a8753d4ee
epe_top,g160,126,2,TopMetal1.pin,504,4198af79031e4586b90c2ef459122513d33f39b7539b0a0eeb08dfdfd8cf8b41
epe_top,g160,126,22,TopMetal1.filler,15266,510699cdd0b659d882a2f0ca3af780fd8ad449c66e53e66a3a22c04b06cf7f14
epe_top,g160,126,25,TopMetal1.text,8,e6e6f814e434ca3fbdf7feba6fd6d0b54fc87bfe3afb55de2e43f47a1517fbd4
epe_top,g160,133,0,TopVia2.drawing,21558,fb9ace4ead5ffa13816a749ad513652be729977d084d25b8236a0a1c8d5f11ff
epe_top,g160,134,0,TopMetal2.drawing,2976,64f5db8ea17c6beecba7c030e87fdbed6031f50e32ec4a66aae3e38336bfa25f
epe_top,g160,134,2,TopMetal2.pin,144,d359ba0690f06a3460c7fe9bb4a18d868612a549dcd2cbf4024c4ed49fd54b63
epe_top,g160,134,22,TopMetal2.filler,10682,b715bce9d72b07ccf327dae584292e9967906633fb168dd62365b79d78b6166a
epe_top,g160,134,25,TopMetal2.text,2,189de46997e6edab1a86552869982942977fde612931ebe8d1960386ea860b33
epe_top,g160,189,4,prBoundary.boundary,213032,e3d45ad7b76889a504d535b543659335aa3444369ec1a257d0b3a82f0b8d20dc

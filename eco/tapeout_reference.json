{
 "generator": "make -f flow/eco_reference.mk tapeout-reference (scripts/gds_layers.py reference); generated, do not edit",
 "source": "release 1.3, run r19: make signoff of commit 85e76d8 in a clean clone, build/flow/results/asap7/oxeye_lsr/base",
 "files": {
  "6_final.gds": {
   "sha256": "498b9c4420ecc8b93691e3a98affc75bb5b971cc59b0be8d9ecf1a4dca7812c8",
   "bytes": 106265226
  },
  "6_final.def": {
   "sha256": "fb13676c100f47e96a5704cd2a2d955fd59c0dacd53736c65b69d0c32d3cf216",
   "bytes": 91045702
  },
  "6_final.odb": {
   "sha256": "74fdfdd73216b99202cfedc1e6eb6d1244703d1a8283fe1879bfa4ff520e0324",
   "bytes": 139011304
  },
  "6_final.v": {
   "sha256": "cb576e8885fee7412ac49313d495bba8168511f36a49b536208bc3fba26f2456",
   "bytes": 12196907
  },
  "6_final.spef": {
   "sha256": "4637ba9a6619340cb83c54e73c1c5dc8c9d40cf3d55d6fc2d0968475af62d561",
   "bytes": 117002641
  }
 },
 "gds": {
  "file": "6_final.gds",
  "sha256": "498b9c4420ecc8b93691e3a98affc75bb5b971cc59b0be8d9ecf1a4dca7812c8",
  "note": "The GDS header carries the dates of writing, so two files of the same layout can have different sha256 sums. Each layer's digest is the sha256 of its shapes flattened into the top cell and merged, as sorted polygons in database units, followed by its sorted labels, so cell names, hierarchy and dates do not count.",
  "top": "oxeye_lsr",
  "dbu_um": 0.00025,
  "outline_um": [
   0.0,
   0.0,
   309.96,
   156.06
  ],
  "layers": {
   "NWELL": {
    "layer": 1,
    "datatype": 0,
    "class": "base",
    "shapes": 183300,
    "polygons": 961,
    "labels": 0,
    "digest": "0a56bade29309ecc69e6846dc69514de949536ee5567625c3ebd788506962cff"
   },
   "NWELL.pin": {
    "layer": 1,
    "datatype": 251,
    "class": "base",
    "shapes": 0,
    "polygons": 0,
    "labels": 177766,
    "digest": "876908dc958f7fb7d83879d736639dde450fec41d04dba64bd37638d5b0fe711"
   },
   "FIN": {
    "layer": 2,
    "datatype": 0,
    "class": "base",
    "shapes": 1833700,
    "polygons": 19230,
    "labels": 0,
    "digest": "6a1096f4024eec043cc13f55481760370d9c7083de53e8525962d49dad97777f"
   },
   "PSUB.pin": {
    "layer": 3,
    "datatype": 251,
    "class": "base",
    "shapes": 0,
    "polygons": 0,
    "labels": 177766,
    "digest": "629d474149f2ca048dc880371cdbd10150363420ba2bae92537ecab81f46e62e"
   },
   "GATE": {
    "layer": 7,
    "datatype": 0,
    "class": "base",
    "shapes": 1930531,
    "polygons": 5700,
    "labels": 0,
    "digest": "dda7c0caa095ea06e31f8ebf73f5bf6c8161050139389b1b0afeb5bbfbe9a069"
   },
   "GCUT": {
    "layer": 10,
    "datatype": 0,
    "class": "base",
    "shapes": 723411,
    "polygons": 177695,
    "labels": 0,
    "digest": "c525c47338264fac52a0e589ee9b8c3966622d4dc7ba81050d8001c8de77945e"
   },
   "ACTIVE": {
    "layer": 11,
    "datatype": 0,
    "class": "base",
    "shapes": 440040,
    "polygons": 439900,
    "labels": 221,
    "digest": "cb5536e0954a6a246acc33dae20853ed673f1550e9db60642e1c2d3da30ecac3"
   },
   "NSELECT": {
    "layer": 12,
    "datatype": 0,
    "class": "base",
    "shapes": 183370,
    "polygons": 1,
    "labels": 0,
    "digest": "ddc51c8d9cc8714514a0423dcac5c39a8aa414162d1a3164e504d3adc9baed71"
   },
   "PSELECT": {
    "layer": 13,
    "datatype": 0,
    "class": "base",
    "shapes": 183370,
    "polygons": 13,
    "labels": 0,
    "digest": "8cecf04669a1c213c4d76410ed0f55845d5a9d561ac53774885057e3a5cc537c"
   },
   "LIG": {
    "layer": 16,
    "datatype": 0,
    "class": "base",
    "shapes": 941906,
    "polygons": 577020,
    "labels": 0,
    "digest": "fe7891c77ef3cb2253d7a9b488b2fb4282da3418161645e1cb3011329d194526"
   },
   "LISD": {
    "layer": 17,
    "datatype": 0,
    "class": "base",
    "shapes": 2216327,
    "polygons": 2054474,
    "labels": 0,
    "digest": "0c8888faa92c1f1d600bf0767b4a93a912bb8d6afa0b727a2f979da56c5120f7"
   },
   "V0": {
    "layer": 18,
    "datatype": 0,
    "class": "base",
    "shapes": 5337984,
    "polygons": 3734721,
    "labels": 0,
    "digest": "29407536709561aa5ee950774472e7233b643765853898087daf0fb7d196d0f6"
   },
   "M1": {
    "layer": 19,
    "datatype": 0,
    "class": "metal",
    "shapes": 1273700,
    "polygons": 728698,
    "labels": 0,
    "digest": "4b31501e02435c1f6ea50508c315d90b0a48f07364dbfacfc483fb4da50ed005"
   },
   "M1.pin": {
    "layer": 19,
    "datatype": 251,
    "class": "metal",
    "shapes": 0,
    "polygons": 0,
    "labels": 546524,
    "digest": "4b02bec85e83d36b6f2adfc72828aa907853db175228c10631a514c51882ffbe"
   },
   "M2": {
    "layer": 20,
    "datatype": 0,
    "class": "metal",
    "shapes": 1002922,
    "polygons": 356478,
    "labels": 0,
    "digest": "93d6607f14ccd96b8f938ba2da5ce79c59354cb9853912b8877f22b07d4fede8"
   },
   "M2.pin": {
    "layer": 20,
    "datatype": 251,
    "class": "metal",
    "shapes": 0,
    "polygons": 0,
    "labels": 48355,
    "digest": "9c04f200c83bf82eb00d1ff1cca7593fbadf7b57807f8258449ac57f1142f6dc"
   },
   "V1": {
    "layer": 21,
    "datatype": 0,
    "class": "metal",
    "shapes": 3307908,
    "polygons": 3307908,
    "labels": 0,
    "digest": "35987de1763ea99eee407bd041a53ca0068ca292a7a097d8c0858109eb66a29d"
   },
   "V2": {
    "layer": 25,
    "datatype": 0,
    "class": "metal",
    "shapes": 451329,
    "polygons": 451329,
    "labels": 0,
    "digest": "7b4742d21f74389a2c4ebe595fd647283ca49d550a2db326fbacb5d04810b55c"
   },
   "M3": {
    "layer": 30,
    "datatype": 0,
    "class": "metal",
    "shapes": 827495,
    "polygons": 240470,
    "labels": 0,
    "digest": "d9ae917d465787c74cfc065ba841dfb65d3268605a5332ec4a792a0a9afde4ec"
   },
   "REGIONS": {
    "layer": 31,
    "datatype": 0,
    "class": "base",
    "shapes": 1,
    "polygons": 1,
    "labels": 0,
    "digest": "6f36789f84cbec45d4df389521a6be9e03c01b1a91ca2175acc8031f48b83ea4"
   },
   "V3": {
    "layer": 35,
    "datatype": 0,
    "class": "metal",
    "shapes": 135772,
    "polygons": 135772,
    "labels": 0,
    "digest": "3eff09a5545b04642fdc247ec2bda9f8c455150f9a52fd53d6d5dab39c382022"
   },
   "M4": {
    "layer": 40,
    "datatype": 0,
    "class": "metal",
    "shapes": 251208,
    "polygons": 96564,
    "labels": 0,
    "digest": "98e61d5c3924621ea01e6526699eeafd1096268d63651122f5bc65cd136ecc6d"
   },
   "M4.label": {
    "layer": 40,
    "datatype": 2,
    "class": "metal",
    "shapes": 0,
    "polygons": 0,
    "labels": 552,
    "digest": "42f02ecf7573f084fb5bb4be3da2a528849ef1a3217ffd133fa64cca212509b6"
   },
   "M4.pin": {
    "layer": 40,
    "datatype": 251,
    "class": "metal",
    "shapes": 552,
    "polygons": 552,
    "labels": 0,
    "digest": "94b4bdd6dca2f81cefbd3bdfbe1c4446ee414d79f0296a40aff45607725b63ca"
   },
   "V4": {
    "layer": 45,
    "datatype": 0,
    "class": "metal",
    "shapes": 98425,
    "polygons": 98425,
    "labels": 0,
    "digest": "71800307c443618d2c7a84d83953ab9a9282e96c6a9cb612ba616b1adb009c04"
   },
   "M5": {
    "layer": 50,
    "datatype": 0,
    "class": "metal",
    "shapes": 102494,
    "polygons": 18928,
    "labels": 0,
    "digest": "8a7804a3c7221c473399d77bd6d0df01c4d5d6f5e66bee045b1997358197d658"
   },
   "M5.label": {
    "layer": 50,
    "datatype": 2,
    "class": "metal",
    "shapes": 0,
    "polygons": 0,
    "labels": 1683,
    "digest": "5718756c43d0a26f88503019e70fe2a406d0cb8ed4101797fd9f2959b129101f"
   },
   "M5.pin": {
    "layer": 50,
    "datatype": 251,
    "class": "metal",
    "shapes": 1683,
    "polygons": 1683,
    "labels": 0,
    "digest": "550bea54d45355697eac9ed93f39fe800270f07218cb4bc81a762c8a92dc832c"
   },
   "V5": {
    "layer": 55,
    "datatype": 0,
    "class": "metal",
    "shapes": 25690,
    "polygons": 25690,
    "labels": 0,
    "digest": "35bf10cac49ae1693d9aa1701adbaeffd44c5ec7797d76f722ccec7400c84f8c"
   },
   "M6": {
    "layer": 60,
    "datatype": 0,
    "class": "metal",
    "shapes": 31439,
    "polygons": 8070,
    "labels": 0,
    "digest": "cfc5846d9f0d0de311a3f008e0ebe65d0f21b5e1ca7048316d4edf6748805906"
   },
   "M6.label": {
    "layer": 60,
    "datatype": 2,
    "class": "metal",
    "shapes": 0,
    "polygons": 0,
    "labels": 474,
    "digest": "06b21e02a8103383a01d522ec9c23117a32b0d4447a4a7b02f4eb18449222c1c"
   },
   "M6.pin": {
    "layer": 60,
    "datatype": 251,
    "class": "metal",
    "shapes": 474,
    "polygons": 474,
    "labels": 0,
    "digest": "292011b9532a992aa78c79ff2dbcd85bd9b090944826e935fdcfbc09e26c9bc8"
   },
   "V6": {
    "layer": 65,
    "datatype": 0,
    "class": "metal",
    "shapes": 13715,
    "polygons": 13715,
    "labels": 0,
    "digest": "41c32cb350c401d6f51ad298ff4020c4387d97e0464aef3ea2ca5b3091164aaa"
   },
   "M7": {
    "layer": 70,
    "datatype": 0,
    "class": "metal",
    "shapes": 7809,
    "polygons": 1831,
    "labels": 0,
    "digest": "e288307e2d2e56ea4cb918279ccdb92eb29ae7e3c6d94f9f89ec40636eed3fef"
   },
   "M7.label": {
    "layer": 70,
    "datatype": 2,
    "class": "metal",
    "shapes": 0,
    "polygons": 0,
    "labels": 823,
    "digest": "120a6dfbfbb4b5cf4202e7b001f1af8e6ebe099afff2174b9a57003f0bc9bb16"
   },
   "M7.pin": {
    "layer": 70,
    "datatype": 251,
    "class": "metal",
    "shapes": 823,
    "polygons": 823,
    "labels": 0,
    "digest": "1e2046462be2940af8c37c37ac0ece7c2ea48934e520ab46b4b90d33c4722122"
   },
   "V7": {
    "layer": 75,
    "datatype": 0,
    "class": "metal",
    "shapes": 243600,
    "polygons": 243600,
    "labels": 0,
    "digest": "ed2fa5af89ee198d40793bc4250663e272baca3cc7aed18eeb1c2ccb23c1be33"
   },
   "M8": {
    "layer": 80,
    "datatype": 0,
    "class": "metal",
    "shapes": 3720,
    "polygons": 48,
    "labels": 0,
    "digest": "b1f26151defa5c9742918bd01c51b961741ff51facf1bd75d8fd22472decb66f"
   },
   "V8": {
    "layer": 85,
    "datatype": 0,
    "class": "metal",
    "shapes": 658920,
    "polygons": 658920,
    "labels": 0,
    "digest": "9b5fc8a36fe237f2d5ed14627f96b8ec2559b4c3b922d3cdbb8d92ba0044eec8"
   },
   "SDT": {
    "layer": 88,
    "datatype": 0,
    "class": "base",
    "shapes": 2268527,
    "polygons": 2254287,
    "labels": 0,
    "digest": "634fa3d5771c0409f881a5cb7dae9367431d2875afcd779ae2495b00f2e2e042"
   },
   "M9": {
    "layer": 90,
    "datatype": 0,
    "class": "metal",
    "shapes": 2375,
    "polygons": 95,
    "labels": 0,
    "digest": "d94dcf9e0daa4bcf03671779081fd7acdb122eb1329e33186f20ee977a26e80a"
   },
   "M9.label": {
    "layer": 90,
    "datatype": 2,
    "class": "metal",
    "shapes": 0,
    "polygons": 0,
    "labels": 2,
    "digest": "f4655ec308013f1e5eadf48ce8d7a819f14bb8d2e3cf2f8d7a5c3dca6330498c"
   },
   "M9.pin": {
    "layer": 90,
    "datatype": 251,
    "class": "metal",
    "shapes": 95,
    "polygons": 95,
    "labels": 0,
    "digest": "d94dcf9e0daa4bcf03671779081fd7acdb122eb1329e33186f20ee977a26e80a"
   },
   "SLVT": {
    "layer": 97,
    "datatype": 0,
    "class": "base",
    "shapes": 27847,
    "polygons": 5097,
    "labels": 0,
    "digest": "9e5b5e4b8ab8bc5e945d5896325519b4958da7b7aa3b5af54bc8be4ba811305e"
   },
   "LVT": {
    "layer": 98,
    "datatype": 0,
    "class": "base",
    "shapes": 87121,
    "polygons": 1118,
    "labels": 0,
    "digest": "718cd0ffeb04fd0988c5a71558d60fd092c51e38bc051ea9a8436d3af6f7d5c0"
   },
   "BOUNDARY": {
    "layer": 100,
    "datatype": 0,
    "class": "base",
    "shapes": 183300,
    "polygons": 1,
    "labels": 0,
    "digest": "c9d9de18e0095af1a76e27f9db945557674084a2a0a423ed20d6e044ce859983"
   },
   "DIEAREA": {
    "layer": 235,
    "datatype": 0,
    "class": "base",
    "shapes": 1,
    "polygons": 1,
    "labels": 0,
    "digest": "ebe3b60c38b226449a9dbab13d757175e742a063e9e31211c61742303f7a371e"
   }
  }
 },
 "def": {
  "header": {
   "design": "oxeye_lsr",
   "units": "1000",
   "diearea": "( 0 0 ) ( 309960 156060 )"
  },
  "note": "Each section's digest is the sha256 of its statements, sorted by text, with the connections and the wire segments of a net sorted as well, so comments, header lines, order and line breaks do not count.",
  "sections": {
   "VIAS": {
    "statements": 17,
    "wire_segments": 0,
    "digest": "2f9e4dd0ef8b03b67680a580e1415561ea61eb8187a3d94fd3773f98d1d50839"
   },
   "COMPONENTS": {
    "statements": 183316,
    "wire_segments": 0,
    "digest": "88ee4c6295d679fc4dd7b51f7c5152e11c9b35e60a6ea2a66e39d7cb5776c587"
   },
   "PINS": {
    "statements": 3534,
    "wire_segments": 0,
    "digest": "94953a4446ac7d703263a67857f78f576dc56fd006d7f660c8ac833132954ec1"
   },
   "SPECIALNETS": {
    "statements": 2,
    "wire_segments": 114569,
    "digest": "4725013a671b38874d07e33e9a11ff9ddde0484cc592dc546b3ccbcd5fb1adec"
   },
   "NETS": {
    "statements": 67453,
    "wire_segments": 1386277,
    "digest": "1d95b77b84dd3b725220fd630a2c4bd0ed8efac0958f60f578e1730ab5734fd6"
   }
  },
  "sha256": "fb13676c100f47e96a5704cd2a2d955fd59c0dacd53736c65b69d0c32d3cf216",
  "file": "6_final.def"
 }
}

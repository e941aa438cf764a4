VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rename_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60480 40500 ) ;
COMPONENTS 277 ;
    - spare_r0c00_tie TIELOx1_ASAP7_75t_R + FIXED ( 9936 9720 ) N ;
    - spare_r0c00_NAND2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 10152 9720 ) N ;
    - spare_r0c00_INVx1_0 INVx1_ASAP7_75t_R + FIXED ( 10476 9720 ) N ;
    - spare_r0c01_tie TIELOx1_ASAP7_75t_R + FIXED ( 49896 9720 ) N ;
    - spare_r0c01_NAND2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 50112 9720 ) N ;
    - spare_r0c01_INVx1_0 INVx1_ASAP7_75t_R + FIXED ( 50436 9720 ) N ;
    - u_ingress.hold_sync\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 14850 ) N ;
    - _100_ INVx1_ASAP7_75t_R + PLACED ( 20520 15120 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 20736 15120 ) N ;
    - _102_ INVx1_ASAP7_75t_R + PLACED ( 20952 15120 ) N ;
    - _103_ INVx1_ASAP7_75t_R + PLACED ( 21168 15120 ) N ;
    - _104_ INVx1_ASAP7_75t_R + PLACED ( 21384 15120 ) N ;
    - _105_ INVx1_ASAP7_75t_R + PLACED ( 21600 15120 ) N ;
    - _106_ INVx1_ASAP7_75t_R + PLACED ( 21816 15120 ) N ;
    - _107_ INVx1_ASAP7_75t_R + PLACED ( 22032 15120 ) N ;
    - _108_ INVx1_ASAP7_75t_R + PLACED ( 22248 15120 ) N ;
    - _109_ INVx1_ASAP7_75t_R + PLACED ( 22464 15120 ) N ;
    - _110_ INVx1_ASAP7_75t_R + PLACED ( 22680 15120 ) N ;
    - _111_ INVx1_ASAP7_75t_R + PLACED ( 22896 15120 ) N ;
    - _112_ INVx1_ASAP7_75t_R + PLACED ( 23112 15120 ) N ;
    - _113_ INVx1_ASAP7_75t_R + PLACED ( 23328 15120 ) N ;
    - _114_ INVx1_ASAP7_75t_R + PLACED ( 23544 15120 ) N ;
    - _115_ INVx1_ASAP7_75t_R + PLACED ( 23760 15120 ) N ;
    - _116_ INVx1_ASAP7_75t_R + PLACED ( 23976 15120 ) N ;
    - _117_ INVx1_ASAP7_75t_R + PLACED ( 24192 15120 ) N ;
    - _118_ INVx1_ASAP7_75t_R + PLACED ( 24408 15120 ) N ;
    - _119_ INVx1_ASAP7_75t_R + PLACED ( 24624 15120 ) N ;
    - _120_ INVx1_ASAP7_75t_R + PLACED ( 24840 15120 ) N ;
    - _121_ INVx1_ASAP7_75t_R + PLACED ( 25056 15120 ) N ;
    - _122_ INVx1_ASAP7_75t_R + PLACED ( 25272 15120 ) N ;
    - _123_ INVx1_ASAP7_75t_R + PLACED ( 25488 15120 ) N ;
    - _124_ INVx1_ASAP7_75t_R + PLACED ( 25704 15120 ) N ;
    - _125_ INVx1_ASAP7_75t_R + PLACED ( 25920 15120 ) N ;
    - _126_ INVx1_ASAP7_75t_R + PLACED ( 26136 15120 ) N ;
    - _127_ INVx1_ASAP7_75t_R + PLACED ( 26352 15120 ) N ;
    - _128_ INVx1_ASAP7_75t_R + PLACED ( 26568 15120 ) N ;
    - _129_ INVx1_ASAP7_75t_R + PLACED ( 26784 15120 ) N ;
    - _130_ INVx1_ASAP7_75t_R + PLACED ( 27000 15120 ) N ;
    - _131_ INVx1_ASAP7_75t_R + PLACED ( 27216 15120 ) N ;
    - _132_ INVx1_ASAP7_75t_R + PLACED ( 27432 15120 ) N ;
    - _133_ INVx1_ASAP7_75t_R + PLACED ( 27648 15120 ) N ;
    - _134_ INVx1_ASAP7_75t_R + PLACED ( 27864 15120 ) N ;
    - _135_ INVx1_ASAP7_75t_R + PLACED ( 28080 15120 ) N ;
    - _136_ INVx1_ASAP7_75t_R + PLACED ( 28296 15120 ) N ;
    - _137_ INVx1_ASAP7_75t_R + PLACED ( 28512 15120 ) N ;
    - _138_ INVx1_ASAP7_75t_R + PLACED ( 28728 15120 ) N ;
    - _139_ INVx1_ASAP7_75t_R + PLACED ( 28944 15120 ) N ;
    - _140_ INVx1_ASAP7_75t_R + PLACED ( 29160 15120 ) N ;
    - _141_ INVx1_ASAP7_75t_R + PLACED ( 29376 15120 ) N ;
    - _142_ INVx1_ASAP7_75t_R + PLACED ( 29592 15120 ) N ;
    - _143_ INVx1_ASAP7_75t_R + PLACED ( 29808 15120 ) N ;
    - _144_ INVx1_ASAP7_75t_R + PLACED ( 30024 15120 ) N ;
    - _145_ INVx1_ASAP7_75t_R + PLACED ( 20520 15390 ) FS ;
    - _146_ INVx1_ASAP7_75t_R + PLACED ( 20736 15390 ) FS ;
    - _147_ INVx1_ASAP7_75t_R + PLACED ( 20952 15390 ) FS ;
    - _148_ INVx1_ASAP7_75t_R + PLACED ( 21168 15390 ) FS ;
    - _149_ INVx1_ASAP7_75t_R + PLACED ( 21384 15390 ) FS ;
    - _150_ INVx1_ASAP7_75t_R + PLACED ( 21600 15390 ) FS ;
    - _151_ INVx1_ASAP7_75t_R + PLACED ( 21816 15390 ) FS ;
    - _152_ INVx1_ASAP7_75t_R + PLACED ( 22032 15390 ) FS ;
    - _153_ INVx1_ASAP7_75t_R + PLACED ( 22248 15390 ) FS ;
    - _154_ INVx1_ASAP7_75t_R + PLACED ( 22464 15390 ) FS ;
    - _155_ INVx1_ASAP7_75t_R + PLACED ( 22680 15390 ) FS ;
    - _156_ INVx1_ASAP7_75t_R + PLACED ( 22896 15390 ) FS ;
    - _157_ INVx1_ASAP7_75t_R + PLACED ( 23112 15390 ) FS ;
    - _158_ INVx1_ASAP7_75t_R + PLACED ( 23328 15390 ) FS ;
    - _159_ INVx1_ASAP7_75t_R + PLACED ( 23544 15390 ) FS ;
    - _160_ INVx1_ASAP7_75t_R + PLACED ( 23760 15390 ) FS ;
    - _161_ INVx1_ASAP7_75t_R + PLACED ( 23976 15390 ) FS ;
    - _162_ INVx1_ASAP7_75t_R + PLACED ( 24192 15390 ) FS ;
    - _163_ INVx1_ASAP7_75t_R + PLACED ( 24408 15390 ) FS ;
    - _164_ INVx1_ASAP7_75t_R + PLACED ( 24624 15390 ) FS ;
    - _165_ INVx1_ASAP7_75t_R + PLACED ( 24840 15390 ) FS ;
    - _166_ INVx1_ASAP7_75t_R + PLACED ( 25056 15390 ) FS ;
    - _167_ INVx1_ASAP7_75t_R + PLACED ( 25272 15390 ) FS ;
    - _168_ INVx1_ASAP7_75t_R + PLACED ( 25488 15390 ) FS ;
    - _169_ INVx1_ASAP7_75t_R + PLACED ( 25704 15390 ) FS ;
    - _170_ INVx1_ASAP7_75t_R + PLACED ( 25920 15390 ) FS ;
    - _171_ INVx1_ASAP7_75t_R + PLACED ( 26136 15390 ) FS ;
    - _172_ INVx1_ASAP7_75t_R + PLACED ( 26352 15390 ) FS ;
    - _173_ INVx1_ASAP7_75t_R + PLACED ( 26568 15390 ) FS ;
    - _174_ INVx1_ASAP7_75t_R + PLACED ( 26784 15390 ) FS ;
    - _175_ INVx1_ASAP7_75t_R + PLACED ( 27000 15390 ) FS ;
    - _176_ INVx1_ASAP7_75t_R + PLACED ( 27216 15390 ) FS ;
    - _177_ INVx1_ASAP7_75t_R + PLACED ( 27432 15390 ) FS ;
    - _178_ INVx1_ASAP7_75t_R + PLACED ( 27648 15390 ) FS ;
    - _179_ INVx1_ASAP7_75t_R + PLACED ( 27864 15390 ) FS ;
    - _180_ INVx1_ASAP7_75t_R + PLACED ( 28080 15390 ) FS ;
    - _181_ INVx1_ASAP7_75t_R + PLACED ( 28296 15390 ) FS ;
    - _182_ INVx1_ASAP7_75t_R + PLACED ( 28512 15390 ) FS ;
    - _183_ INVx1_ASAP7_75t_R + PLACED ( 28728 15390 ) FS ;
    - _184_ INVx1_ASAP7_75t_R + PLACED ( 28944 15390 ) FS ;
    - _185_ INVx1_ASAP7_75t_R + PLACED ( 29160 15390 ) FS ;
    - _186_ INVx1_ASAP7_75t_R + PLACED ( 29376 15390 ) FS ;
    - _187_ INVx1_ASAP7_75t_R + PLACED ( 29592 15390 ) FS ;
    - _188_ INVx1_ASAP7_75t_R + PLACED ( 29808 15390 ) FS ;
    - _189_ INVx1_ASAP7_75t_R + PLACED ( 30024 15390 ) FS ;
    - _190_ INVx1_ASAP7_75t_R + PLACED ( 20520 15660 ) N ;
    - _191_ INVx1_ASAP7_75t_R + PLACED ( 20736 15660 ) N ;
    - _192_ INVx1_ASAP7_75t_R + PLACED ( 20952 15660 ) N ;
    - _193_ INVx1_ASAP7_75t_R + PLACED ( 21168 15660 ) N ;
    - _194_ INVx1_ASAP7_75t_R + PLACED ( 21384 15660 ) N ;
    - _195_ INVx1_ASAP7_75t_R + PLACED ( 21600 15660 ) N ;
    - _196_ INVx1_ASAP7_75t_R + PLACED ( 21816 15660 ) N ;
    - _197_ INVx1_ASAP7_75t_R + PLACED ( 22032 15660 ) N ;
    - _198_ INVx1_ASAP7_75t_R + PLACED ( 22248 15660 ) N ;
    - _199_ INVx1_ASAP7_75t_R + PLACED ( 22464 15660 ) N ;
    - _200_ INVx1_ASAP7_75t_R + PLACED ( 22680 15660 ) N ;
    - _201_ INVx1_ASAP7_75t_R + PLACED ( 22896 15660 ) N ;
    - _202_ INVx1_ASAP7_75t_R + PLACED ( 23112 15660 ) N ;
    - _203_ INVx1_ASAP7_75t_R + PLACED ( 23328 15660 ) N ;
    - _204_ INVx1_ASAP7_75t_R + PLACED ( 23544 15660 ) N ;
    - _205_ INVx1_ASAP7_75t_R + PLACED ( 23760 15660 ) N ;
    - _206_ INVx1_ASAP7_75t_R + PLACED ( 23976 15660 ) N ;
    - _207_ INVx1_ASAP7_75t_R + PLACED ( 24192 15660 ) N ;
    - _208_ INVx1_ASAP7_75t_R + PLACED ( 24408 15660 ) N ;
    - _209_ INVx1_ASAP7_75t_R + PLACED ( 24624 15660 ) N ;
    - _210_ INVx1_ASAP7_75t_R + PLACED ( 24840 15660 ) N ;
    - _211_ INVx1_ASAP7_75t_R + PLACED ( 25056 15660 ) N ;
    - _212_ INVx1_ASAP7_75t_R + PLACED ( 25272 15660 ) N ;
    - _213_ INVx1_ASAP7_75t_R + PLACED ( 25488 15660 ) N ;
    - _214_ INVx1_ASAP7_75t_R + PLACED ( 25704 15660 ) N ;
    - _215_ INVx1_ASAP7_75t_R + PLACED ( 25920 15660 ) N ;
    - _216_ INVx1_ASAP7_75t_R + PLACED ( 26136 15660 ) N ;
    - _217_ INVx1_ASAP7_75t_R + PLACED ( 26352 15660 ) N ;
    - _218_ INVx1_ASAP7_75t_R + PLACED ( 26568 15660 ) N ;
    - _219_ INVx1_ASAP7_75t_R + PLACED ( 26784 15660 ) N ;
    - _220_ INVx1_ASAP7_75t_R + PLACED ( 27000 15660 ) N ;
    - _221_ INVx1_ASAP7_75t_R + PLACED ( 27216 15660 ) N ;
    - _222_ INVx1_ASAP7_75t_R + PLACED ( 27432 15660 ) N ;
    - _223_ INVx1_ASAP7_75t_R + PLACED ( 27648 15660 ) N ;
    - _224_ INVx1_ASAP7_75t_R + PLACED ( 27864 15660 ) N ;
    - _225_ INVx1_ASAP7_75t_R + PLACED ( 28080 15660 ) N ;
    - _226_ INVx1_ASAP7_75t_R + PLACED ( 28296 15660 ) N ;
    - _227_ INVx1_ASAP7_75t_R + PLACED ( 28512 15660 ) N ;
    - _228_ INVx1_ASAP7_75t_R + PLACED ( 28728 15660 ) N ;
    - _229_ INVx1_ASAP7_75t_R + PLACED ( 28944 15660 ) N ;
    - _230_ INVx1_ASAP7_75t_R + PLACED ( 29160 15660 ) N ;
    - _231_ INVx1_ASAP7_75t_R + PLACED ( 29376 15660 ) N ;
    - _232_ INVx1_ASAP7_75t_R + PLACED ( 29592 15660 ) N ;
    - _233_ INVx1_ASAP7_75t_R + PLACED ( 29808 15660 ) N ;
    - _234_ INVx1_ASAP7_75t_R + PLACED ( 30024 15660 ) N ;
    - _235_ INVx1_ASAP7_75t_R + PLACED ( 20520 15930 ) FS ;
    - _236_ INVx1_ASAP7_75t_R + PLACED ( 20736 15930 ) FS ;
    - _237_ INVx1_ASAP7_75t_R + PLACED ( 20952 15930 ) FS ;
    - _238_ INVx1_ASAP7_75t_R + PLACED ( 21168 15930 ) FS ;
    - _239_ INVx1_ASAP7_75t_R + PLACED ( 21384 15930 ) FS ;
    - _240_ INVx1_ASAP7_75t_R + PLACED ( 21600 15930 ) FS ;
    - _241_ INVx1_ASAP7_75t_R + PLACED ( 21816 15930 ) FS ;
    - _242_ INVx1_ASAP7_75t_R + PLACED ( 22032 15930 ) FS ;
    - _243_ INVx1_ASAP7_75t_R + PLACED ( 22248 15930 ) FS ;
    - _244_ INVx1_ASAP7_75t_R + PLACED ( 22464 15930 ) FS ;
    - _245_ INVx1_ASAP7_75t_R + PLACED ( 22680 15930 ) FS ;
    - _246_ INVx1_ASAP7_75t_R + PLACED ( 22896 15930 ) FS ;
    - _247_ INVx1_ASAP7_75t_R + PLACED ( 23112 15930 ) FS ;
    - _248_ INVx1_ASAP7_75t_R + PLACED ( 23328 15930 ) FS ;
    - _249_ INVx1_ASAP7_75t_R + PLACED ( 23544 15930 ) FS ;
    - _250_ INVx1_ASAP7_75t_R + PLACED ( 23760 15930 ) FS ;
    - _251_ INVx1_ASAP7_75t_R + PLACED ( 23976 15930 ) FS ;
    - _252_ INVx1_ASAP7_75t_R + PLACED ( 24192 15930 ) FS ;
    - _253_ INVx1_ASAP7_75t_R + PLACED ( 24408 15930 ) FS ;
    - _254_ INVx1_ASAP7_75t_R + PLACED ( 24624 15930 ) FS ;
    - _255_ INVx1_ASAP7_75t_R + PLACED ( 24840 15930 ) FS ;
    - _256_ INVx1_ASAP7_75t_R + PLACED ( 25056 15930 ) FS ;
    - _257_ INVx1_ASAP7_75t_R + PLACED ( 25272 15930 ) FS ;
    - _258_ INVx1_ASAP7_75t_R + PLACED ( 25488 15930 ) FS ;
    - _259_ INVx1_ASAP7_75t_R + PLACED ( 25704 15930 ) FS ;
    - _260_ INVx1_ASAP7_75t_R + PLACED ( 25920 15930 ) FS ;
    - _261_ INVx1_ASAP7_75t_R + PLACED ( 26136 15930 ) FS ;
    - _262_ INVx1_ASAP7_75t_R + PLACED ( 26352 15930 ) FS ;
    - _263_ INVx1_ASAP7_75t_R + PLACED ( 26568 15930 ) FS ;
    - _264_ INVx1_ASAP7_75t_R + PLACED ( 26784 15930 ) FS ;
    - _265_ INVx1_ASAP7_75t_R + PLACED ( 27000 15930 ) FS ;
    - _266_ INVx1_ASAP7_75t_R + PLACED ( 27216 15930 ) FS ;
    - _267_ INVx1_ASAP7_75t_R + PLACED ( 27432 15930 ) FS ;
    - _268_ INVx1_ASAP7_75t_R + PLACED ( 27648 15930 ) FS ;
    - _269_ INVx1_ASAP7_75t_R + PLACED ( 27864 15930 ) FS ;
    - _270_ INVx1_ASAP7_75t_R + PLACED ( 28080 15930 ) FS ;
    - _271_ INVx1_ASAP7_75t_R + PLACED ( 28296 15930 ) FS ;
    - _272_ INVx1_ASAP7_75t_R + PLACED ( 28512 15930 ) FS ;
    - _273_ INVx1_ASAP7_75t_R + PLACED ( 28728 15930 ) FS ;
    - _274_ INVx1_ASAP7_75t_R + PLACED ( 28944 15930 ) FS ;
    - _275_ INVx1_ASAP7_75t_R + PLACED ( 29160 15930 ) FS ;
    - _276_ INVx1_ASAP7_75t_R + PLACED ( 29376 15930 ) FS ;
    - _277_ INVx1_ASAP7_75t_R + PLACED ( 29592 15930 ) FS ;
    - _278_ INVx1_ASAP7_75t_R + PLACED ( 29808 15930 ) FS ;
    - _279_ INVx1_ASAP7_75t_R + PLACED ( 30024 15930 ) FS ;
    - _280_ INVx1_ASAP7_75t_R + PLACED ( 20520 16200 ) N ;
    - _281_ INVx1_ASAP7_75t_R + PLACED ( 20736 16200 ) N ;
    - _282_ INVx1_ASAP7_75t_R + PLACED ( 20952 16200 ) N ;
    - _283_ INVx1_ASAP7_75t_R + PLACED ( 21168 16200 ) N ;
    - _284_ INVx1_ASAP7_75t_R + PLACED ( 21384 16200 ) N ;
    - _285_ INVx1_ASAP7_75t_R + PLACED ( 21600 16200 ) N ;
    - _286_ INVx1_ASAP7_75t_R + PLACED ( 21816 16200 ) N ;
    - _287_ INVx1_ASAP7_75t_R + PLACED ( 22032 16200 ) N ;
    - _288_ INVx1_ASAP7_75t_R + PLACED ( 22248 16200 ) N ;
    - _289_ INVx1_ASAP7_75t_R + PLACED ( 22464 16200 ) N ;
    - _290_ INVx1_ASAP7_75t_R + PLACED ( 22680 16200 ) N ;
    - _291_ INVx1_ASAP7_75t_R + PLACED ( 22896 16200 ) N ;
    - _292_ INVx1_ASAP7_75t_R + PLACED ( 23112 16200 ) N ;
    - _293_ INVx1_ASAP7_75t_R + PLACED ( 23328 16200 ) N ;
    - _294_ INVx1_ASAP7_75t_R + PLACED ( 23544 16200 ) N ;
    - _295_ INVx1_ASAP7_75t_R + PLACED ( 23760 16200 ) N ;
    - _296_ INVx1_ASAP7_75t_R + PLACED ( 23976 16200 ) N ;
    - _297_ INVx1_ASAP7_75t_R + PLACED ( 24192 16200 ) N ;
    - _298_ INVx1_ASAP7_75t_R + PLACED ( 24408 16200 ) N ;
    - _299_ INVx1_ASAP7_75t_R + PLACED ( 24624 16200 ) N ;
    - _300_ INVx1_ASAP7_75t_R + PLACED ( 24840 16200 ) N ;
    - _301_ INVx1_ASAP7_75t_R + PLACED ( 25056 16200 ) N ;
    - _302_ INVx1_ASAP7_75t_R + PLACED ( 25272 16200 ) N ;
    - _303_ INVx1_ASAP7_75t_R + PLACED ( 25488 16200 ) N ;
    - _304_ INVx1_ASAP7_75t_R + PLACED ( 25704 16200 ) N ;
    - _305_ INVx1_ASAP7_75t_R + PLACED ( 25920 16200 ) N ;
    - _306_ INVx1_ASAP7_75t_R + PLACED ( 26136 16200 ) N ;
    - _307_ INVx1_ASAP7_75t_R + PLACED ( 26352 16200 ) N ;
    - _308_ INVx1_ASAP7_75t_R + PLACED ( 26568 16200 ) N ;
    - _309_ INVx1_ASAP7_75t_R + PLACED ( 26784 16200 ) N ;
    - _310_ INVx1_ASAP7_75t_R + PLACED ( 27000 16200 ) N ;
    - _311_ INVx1_ASAP7_75t_R + PLACED ( 27216 16200 ) N ;
    - _312_ INVx1_ASAP7_75t_R + PLACED ( 27432 16200 ) N ;
    - _313_ INVx1_ASAP7_75t_R + PLACED ( 27648 16200 ) N ;
    - _314_ INVx1_ASAP7_75t_R + PLACED ( 27864 16200 ) N ;
    - _315_ INVx1_ASAP7_75t_R + PLACED ( 28080 16200 ) N ;
    - _316_ INVx1_ASAP7_75t_R + PLACED ( 28296 16200 ) N ;
    - _317_ INVx1_ASAP7_75t_R + PLACED ( 28512 16200 ) N ;
    - _318_ INVx1_ASAP7_75t_R + PLACED ( 28728 16200 ) N ;
    - _319_ INVx1_ASAP7_75t_R + PLACED ( 28944 16200 ) N ;
    - _320_ INVx1_ASAP7_75t_R + PLACED ( 29160 16200 ) N ;
    - _321_ INVx1_ASAP7_75t_R + PLACED ( 29376 16200 ) N ;
    - _322_ INVx1_ASAP7_75t_R + PLACED ( 29592 16200 ) N ;
    - _323_ INVx1_ASAP7_75t_R + PLACED ( 29808 16200 ) N ;
    - _324_ INVx1_ASAP7_75t_R + PLACED ( 30024 16200 ) N ;
    - _325_ INVx1_ASAP7_75t_R + PLACED ( 20520 16470 ) FS ;
    - _326_ INVx1_ASAP7_75t_R + PLACED ( 20736 16470 ) FS ;
    - _327_ INVx1_ASAP7_75t_R + PLACED ( 20952 16470 ) FS ;
    - _328_ INVx1_ASAP7_75t_R + PLACED ( 21168 16470 ) FS ;
    - _329_ INVx1_ASAP7_75t_R + PLACED ( 21384 16470 ) FS ;
    - _330_ INVx1_ASAP7_75t_R + PLACED ( 21600 16470 ) FS ;
    - _331_ INVx1_ASAP7_75t_R + PLACED ( 21816 16470 ) FS ;
    - _332_ INVx1_ASAP7_75t_R + PLACED ( 22032 16470 ) FS ;
    - _333_ INVx1_ASAP7_75t_R + PLACED ( 22248 16470 ) FS ;
    - _334_ INVx1_ASAP7_75t_R + PLACED ( 22464 16470 ) FS ;
    - _335_ INVx1_ASAP7_75t_R + PLACED ( 22680 16470 ) FS ;
    - _336_ INVx1_ASAP7_75t_R + PLACED ( 22896 16470 ) FS ;
    - _337_ INVx1_ASAP7_75t_R + PLACED ( 23112 16470 ) FS ;
    - _338_ INVx1_ASAP7_75t_R + PLACED ( 23328 16470 ) FS ;
    - _339_ INVx1_ASAP7_75t_R + PLACED ( 23544 16470 ) FS ;
    - _340_ INVx1_ASAP7_75t_R + PLACED ( 23760 16470 ) FS ;
    - _341_ INVx1_ASAP7_75t_R + PLACED ( 23976 16470 ) FS ;
    - _342_ INVx1_ASAP7_75t_R + PLACED ( 24192 16470 ) FS ;
    - _343_ INVx1_ASAP7_75t_R + PLACED ( 24408 16470 ) FS ;
    - _344_ INVx1_ASAP7_75t_R + PLACED ( 24624 16470 ) FS ;
    - _345_ INVx1_ASAP7_75t_R + PLACED ( 24840 16470 ) FS ;
    - _346_ INVx1_ASAP7_75t_R + PLACED ( 25056 16470 ) FS ;
    - _347_ INVx1_ASAP7_75t_R + PLACED ( 25272 16470 ) FS ;
    - _348_ INVx1_ASAP7_75t_R + PLACED ( 25488 16470 ) FS ;
    - _349_ INVx1_ASAP7_75t_R + PLACED ( 25704 16470 ) FS ;
    - _350_ INVx1_ASAP7_75t_R + PLACED ( 25920 16470 ) FS ;
    - _351_ INVx1_ASAP7_75t_R + PLACED ( 26136 16470 ) FS ;
    - _352_ INVx1_ASAP7_75t_R + PLACED ( 26352 16470 ) FS ;
    - _353_ INVx1_ASAP7_75t_R + PLACED ( 26568 16470 ) FS ;
    - _354_ INVx1_ASAP7_75t_R + PLACED ( 26784 16470 ) FS ;
    - _355_ INVx1_ASAP7_75t_R + PLACED ( 27000 16470 ) FS ;
    - _356_ INVx1_ASAP7_75t_R + PLACED ( 27216 16470 ) FS ;
    - _357_ INVx1_ASAP7_75t_R + PLACED ( 27432 16470 ) FS ;
    - _358_ INVx1_ASAP7_75t_R + PLACED ( 27648 16470 ) FS ;
    - _359_ INVx1_ASAP7_75t_R + PLACED ( 27864 16470 ) FS ;
    - _360_ INVx1_ASAP7_75t_R + PLACED ( 28080 16470 ) FS ;
    - _361_ INVx1_ASAP7_75t_R + PLACED ( 28296 16470 ) FS ;
    - _362_ INVx1_ASAP7_75t_R + PLACED ( 28512 16470 ) FS ;
    - _363_ INVx1_ASAP7_75t_R + PLACED ( 28728 16470 ) FS ;
    - _364_ INVx1_ASAP7_75t_R + PLACED ( 28944 16470 ) FS ;
    - _365_ INVx1_ASAP7_75t_R + PLACED ( 29160 16470 ) FS ;
    - _366_ INVx1_ASAP7_75t_R + PLACED ( 29376 16470 ) FS ;
    - _367_ INVx1_ASAP7_75t_R + PLACED ( 29592 16470 ) FS ;
    - _368_ INVx1_ASAP7_75t_R + PLACED ( 29808 16470 ) FS ;
    - _369_ INVx1_ASAP7_75t_R + PLACED ( 30024 16470 ) FS ;
END COMPONENTS
NETS 4 ;
    - spare_r0c00_tie_lo ( spare_r0c00_tie L ) ( spare_r0c00_INVx1_0 A ) ( spare_r0c00_NAND2x1_0 B ) + USE SIGNAL ;
    - spare_r0c01_tie_lo ( spare_r0c01_tie L ) ( spare_r0c01_INVx1_0 A ) ( spare_r0c01_NAND2x1_0 A )
      ( spare_r0c01_NAND2x1_0 B ) + USE SIGNAL ;
    - hold_sync_n ( u_ingress.hold_sync\[1\]$_DFF_P_ QN ) ( spare_r0c00_NAND2x1_0 A ) + USE SIGNAL ;
    - allow ( spare_r0c00_NAND2x1_0 Y ) ( _100_ A ) ( _101_ A ) + USE SIGNAL
      + ROUTED M1 ( 10260 9855 ) ( 20628 * ) ( * 15255 ) ;
END NETS
END DESIGN

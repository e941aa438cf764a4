VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rename_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60480 40500 ) ;
COMPONENTS 132 ;
    - spare_r0c00_tie TIELOx1_ASAP7_75t_R + PLACED ( 9936 9720 ) N ;
    - spare_r0c01_tie TIELOx1_ASAP7_75t_R + PLACED ( 49896 9720 ) N ;
    - u_map.far_reg$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 29484 29970 ) N ;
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
    - _143_ INVx1_ASAP7_75t_R + PLACED ( 20520 15390 ) FS ;
    - _144_ INVx1_ASAP7_75t_R + PLACED ( 20736 15390 ) FS ;
    - _145_ INVx1_ASAP7_75t_R + PLACED ( 20952 15390 ) FS ;
    - _146_ INVx1_ASAP7_75t_R + PLACED ( 21168 15390 ) FS ;
    - _147_ INVx1_ASAP7_75t_R + PLACED ( 21384 15390 ) FS ;
    - _148_ INVx1_ASAP7_75t_R + PLACED ( 21600 15390 ) FS ;
    - _149_ INVx1_ASAP7_75t_R + PLACED ( 21816 15390 ) FS ;
    - _150_ INVx1_ASAP7_75t_R + PLACED ( 22032 15390 ) FS ;
    - _151_ INVx1_ASAP7_75t_R + PLACED ( 22248 15390 ) FS ;
    - _152_ INVx1_ASAP7_75t_R + PLACED ( 22464 15390 ) FS ;
    - _153_ INVx1_ASAP7_75t_R + PLACED ( 22680 15390 ) FS ;
    - _154_ INVx1_ASAP7_75t_R + PLACED ( 22896 15390 ) FS ;
    - _155_ INVx1_ASAP7_75t_R + PLACED ( 23112 15390 ) FS ;
    - _156_ INVx1_ASAP7_75t_R + PLACED ( 23328 15390 ) FS ;
    - _157_ INVx1_ASAP7_75t_R + PLACED ( 23544 15390 ) FS ;
    - _158_ INVx1_ASAP7_75t_R + PLACED ( 23760 15390 ) FS ;
    - _159_ INVx1_ASAP7_75t_R + PLACED ( 23976 15390 ) FS ;
    - _160_ INVx1_ASAP7_75t_R + PLACED ( 24192 15390 ) FS ;
    - _161_ INVx1_ASAP7_75t_R + PLACED ( 24408 15390 ) FS ;
    - _162_ INVx1_ASAP7_75t_R + PLACED ( 24624 15390 ) FS ;
    - _163_ INVx1_ASAP7_75t_R + PLACED ( 24840 15390 ) FS ;
    - _164_ INVx1_ASAP7_75t_R + PLACED ( 25056 15390 ) FS ;
    - _165_ INVx1_ASAP7_75t_R + PLACED ( 25272 15390 ) FS ;
    - _166_ INVx1_ASAP7_75t_R + PLACED ( 25488 15390 ) FS ;
    - _167_ INVx1_ASAP7_75t_R + PLACED ( 25704 15390 ) FS ;
    - _168_ INVx1_ASAP7_75t_R + PLACED ( 25920 15390 ) FS ;
    - _169_ INVx1_ASAP7_75t_R + PLACED ( 26136 15390 ) FS ;
    - _170_ INVx1_ASAP7_75t_R + PLACED ( 26352 15390 ) FS ;
    - _171_ INVx1_ASAP7_75t_R + PLACED ( 26568 15390 ) FS ;
    - _172_ INVx1_ASAP7_75t_R + PLACED ( 26784 15390 ) FS ;
    - _173_ INVx1_ASAP7_75t_R + PLACED ( 27000 15390 ) FS ;
    - _174_ INVx1_ASAP7_75t_R + PLACED ( 27216 15390 ) FS ;
    - _175_ INVx1_ASAP7_75t_R + PLACED ( 27432 15390 ) FS ;
    - _176_ INVx1_ASAP7_75t_R + PLACED ( 27648 15390 ) FS ;
    - _177_ INVx1_ASAP7_75t_R + PLACED ( 27864 15390 ) FS ;
    - _178_ INVx1_ASAP7_75t_R + PLACED ( 28080 15390 ) FS ;
    - _179_ INVx1_ASAP7_75t_R + PLACED ( 28296 15390 ) FS ;
    - _180_ INVx1_ASAP7_75t_R + PLACED ( 28512 15390 ) FS ;
    - _181_ INVx1_ASAP7_75t_R + PLACED ( 28728 15390 ) FS ;
    - _182_ INVx1_ASAP7_75t_R + PLACED ( 28944 15390 ) FS ;
    - _183_ INVx1_ASAP7_75t_R + PLACED ( 29160 15390 ) FS ;
    - _184_ INVx1_ASAP7_75t_R + PLACED ( 29376 15390 ) FS ;
    - _185_ INVx1_ASAP7_75t_R + PLACED ( 29592 15390 ) FS ;
    - _186_ INVx1_ASAP7_75t_R + PLACED ( 20520 15660 ) N ;
    - _187_ INVx1_ASAP7_75t_R + PLACED ( 20736 15660 ) N ;
    - _188_ INVx1_ASAP7_75t_R + PLACED ( 20952 15660 ) N ;
    - _189_ INVx1_ASAP7_75t_R + PLACED ( 21168 15660 ) N ;
    - _190_ INVx1_ASAP7_75t_R + PLACED ( 21384 15660 ) N ;
    - _191_ INVx1_ASAP7_75t_R + PLACED ( 21600 15660 ) N ;
    - _192_ INVx1_ASAP7_75t_R + PLACED ( 21816 15660 ) N ;
    - _193_ INVx1_ASAP7_75t_R + PLACED ( 22032 15660 ) N ;
    - _194_ INVx1_ASAP7_75t_R + PLACED ( 22248 15660 ) N ;
    - _195_ INVx1_ASAP7_75t_R + PLACED ( 22464 15660 ) N ;
    - _196_ INVx1_ASAP7_75t_R + PLACED ( 22680 15660 ) N ;
    - _197_ INVx1_ASAP7_75t_R + PLACED ( 22896 15660 ) N ;
    - _198_ INVx1_ASAP7_75t_R + PLACED ( 23112 15660 ) N ;
    - _199_ INVx1_ASAP7_75t_R + PLACED ( 23328 15660 ) N ;
    - _200_ INVx1_ASAP7_75t_R + PLACED ( 23544 15660 ) N ;
    - _201_ INVx1_ASAP7_75t_R + PLACED ( 23760 15660 ) N ;
    - _202_ INVx1_ASAP7_75t_R + PLACED ( 23976 15660 ) N ;
    - _203_ INVx1_ASAP7_75t_R + PLACED ( 24192 15660 ) N ;
    - _204_ INVx1_ASAP7_75t_R + PLACED ( 24408 15660 ) N ;
    - _205_ INVx1_ASAP7_75t_R + PLACED ( 24624 15660 ) N ;
    - _206_ INVx1_ASAP7_75t_R + PLACED ( 24840 15660 ) N ;
    - _207_ INVx1_ASAP7_75t_R + PLACED ( 25056 15660 ) N ;
    - _208_ INVx1_ASAP7_75t_R + PLACED ( 25272 15660 ) N ;
    - _209_ INVx1_ASAP7_75t_R + PLACED ( 25488 15660 ) N ;
    - _210_ INVx1_ASAP7_75t_R + PLACED ( 25704 15660 ) N ;
    - _211_ INVx1_ASAP7_75t_R + PLACED ( 25920 15660 ) N ;
    - _212_ INVx1_ASAP7_75t_R + PLACED ( 26136 15660 ) N ;
    - _213_ INVx1_ASAP7_75t_R + PLACED ( 26352 15660 ) N ;
    - _214_ INVx1_ASAP7_75t_R + PLACED ( 26568 15660 ) N ;
    - _215_ INVx1_ASAP7_75t_R + PLACED ( 26784 15660 ) N ;
    - _216_ INVx1_ASAP7_75t_R + PLACED ( 27000 15660 ) N ;
    - _217_ INVx1_ASAP7_75t_R + PLACED ( 27216 15660 ) N ;
    - _218_ INVx1_ASAP7_75t_R + PLACED ( 27432 15660 ) N ;
    - _219_ INVx1_ASAP7_75t_R + PLACED ( 27648 15660 ) N ;
    - _220_ INVx1_ASAP7_75t_R + PLACED ( 27864 15660 ) N ;
    - _221_ INVx1_ASAP7_75t_R + PLACED ( 28080 15660 ) N ;
    - _222_ INVx1_ASAP7_75t_R + PLACED ( 28296 15660 ) N ;
    - _223_ INVx1_ASAP7_75t_R + PLACED ( 28512 15660 ) N ;
    - _224_ INVx1_ASAP7_75t_R + PLACED ( 28728 15660 ) N ;
    - _225_ INVx1_ASAP7_75t_R + PLACED ( 28944 15660 ) N ;
    - _226_ INVx1_ASAP7_75t_R + PLACED ( 29160 15660 ) N ;
    - _227_ INVx1_ASAP7_75t_R + PLACED ( 29376 15660 ) N ;
    - _228_ INVx1_ASAP7_75t_R + PLACED ( 29592 15660 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_r0c00_tie_lo ( spare_r0c00_tie L ) + USE SIGNAL ;
    - spare_r0c01_tie_lo ( spare_r0c01_tie L ) + USE SIGNAL ;
END NETS
END DESIGN

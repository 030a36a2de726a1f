VERSION 5.8 ;
DESIGN sample ;
COMPONENTS 6 ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold2 BUFx4_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold13 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - holder_q DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - rebuffer4 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN

+define+XTC_TB_IDLE_VALID=1'bx

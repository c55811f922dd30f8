s/^  assign late = head_time < now_late;$/  assign late = 24'(now_late[23:0] - head_time[23:0] - 24'd1) < 24'h800000;/

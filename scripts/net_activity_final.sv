module net_activity_final;
  import "DPI-C" function void net_activity_finish();

  final net_activity_finish();
endmodule

bind dpm_tb net_activity_final u_net_activity_final ();

module mrc_part ();
endmodule

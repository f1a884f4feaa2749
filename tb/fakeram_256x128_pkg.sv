// Write log of the SRAM model, read by the testbench.
package fakeram_256x128_pkg;

  typedef struct {
    longint unsigned sim_time;      // $time of the write edge
    string instance_name;
    logic [7:0] addr;
    logic [127:0] data;
  } write_record_t;

  write_record_t writes[$];
  bit record_enable = 1'b1;

endpackage

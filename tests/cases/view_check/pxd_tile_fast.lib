/* View check case: the tile's clock-tree path at FF from run release_1_0,
   the only figure of a hardened block that the top's check reads. Typed
   by hand. */
library (pxd_tile_fast) {
  time_unit : "1ps";
  cell ("pxd_tile") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("118.86073");
        }
        cell_fall(scalar) {
          values("121.88573");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("143.19556");
        }
        cell_fall(scalar) {
          values("147.74088");
        }
      }
    }
  }
}

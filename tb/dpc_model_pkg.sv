// Reference model of the corrector, pass by pass over a whole swath.
package dpc_model_pkg;

  localparam int COLUMNS = 192;
  localparam int BAND_ROWS = 64;

  typedef struct {
    int k0;
    int k1;
    int k2;
    int gain;
    int level;
    int passes;
    int bands;
  } dpc_settings_t;

  // Register reset values
  function automatic dpc_settings_t default_settings();
    dpc_settings_t settings;
    settings.k0 = 16;
    settings.k1 = 64;
    settings.k2 = 96;
    settings.gain = 32;
    settings.level = 200;
    settings.passes = 3;
    settings.bands = 1;
    return settings;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Pending update, rounded half up
  function automatic int update_dose(int dose, int residue, int gain);
    int correction;
    correction = (gain * residue + 8) >>> 4;
    return clamp(dose + correction, 0, 255);
  endfunction

  // New residue from the blurred dose
  function automatic int next_residue(int level, int blur);
    int error;
    error = level - blur;
    return clamp((error + 1) >>> 1, -64, 63);
  endfunction

  class dpc_model;

    dpc_settings_t settings;
    int rows;
    bit target[];
    int dose[];
    int residue[];
    int updated[];
    int vertical[];

    function new(dpc_settings_t settings, logic [COLUMNS-1:0] image[]);
      this.settings = settings;
      rows = BAND_ROWS * settings.bands;
      target = new[rows * COLUMNS];
      dose = new[rows * COLUMNS];
      residue = new[rows * COLUMNS];
      updated = new[rows * COLUMNS];
      vertical = new[rows * COLUMNS];

      // LOAD
      for (int row = 0; row < rows; row++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          target[row * COLUMNS + column] = image[row][column];
          dose[row * COLUMNS + column] = image[row][column] ? settings.level : 0;
          residue[row * COLUMNS + column] = 0;
        end
      end

      // PASSES
      for (int pass = 1; pass <= settings.passes; pass++)
        run_pass();
    endfunction

    // Updated dose, zero outside the swath
    function int updated_at(int row, int column);
      if (row < 0 || row >= rows || column < 0 || column >= COLUMNS)
        return 0;
      return updated[row * COLUMNS + column];
    endfunction

    function int vertical_at(int row, int column);
      if (column < 0 || column >= COLUMNS)
        return 0;
      return vertical[row * COLUMNS + column];
    endfunction

    function void run_pass();
      int index;
      int horizontal;
      int blur;
      int level;

      // UPDATE
      foreach (dose[i])
        updated[i] = update_dose(dose[i], residue[i], settings.gain);

      // VERTICAL FILTER
      for (int row = 0; row < rows; row++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          vertical[row * COLUMNS + column] =
            settings.k0 * updated_at(row - 2, column) +
            settings.k1 * updated_at(row - 1, column) +
            settings.k2 * updated_at(row, column) +
            settings.k1 * updated_at(row + 1, column) +
            settings.k0 * updated_at(row + 2, column);
        end
      end

      // HORIZONTAL FILTER AND WRITE-BACK
      for (int row = 0; row < rows; row++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          index = row * COLUMNS + column;
          horizontal =
            settings.k0 * vertical_at(row, column - 2) +
            settings.k1 * vertical_at(row, column - 1) +
            settings.k2 * vertical_at(row, column) +
            settings.k1 * vertical_at(row, column + 1) +
            settings.k0 * vertical_at(row, column + 2);
          blur = (horizontal + 32768) >>> 16;
          level = target[index] ? settings.level : 0;
          dose[index] = updated[index];
          residue[index] = next_residue(level, blur);
        end
      end
    endfunction

    // Dose sent out for a pixel
    function int expected_dose(int row, int column);
      return dose[row * COLUMNS + column];
    endfunction

    // Dose beat: byte i is column 8 * beat + i
    function logic [63:0] expected_beat(int row, int beat);
      logic [63:0] data;
      for (int i = 0; i < 8; i++)
        data[8 * i +: 8] = 8'(dose[row * COLUMNS + 8 * beat + i]);
      return data;
    endfunction

  endclass

endpackage

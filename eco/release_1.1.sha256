4ce6e8918a22aae64032daac284ded07a7145f6c56d56070a991e4e8f0facb6e  3_place.def
6acef9aa3130e72bf42b7145a0b41bf6946e5f0a1a604057bd305fb2ebe3f74d  6_final.def
df9bf5d9ec772fba5226416045cdb05d4fd529bcfe7803eb63dc61fafa5db66d  6_final.odb
31e38c2b3c0a08ce27a8c174de8685dbbcb89a63c696d69261885304c6a8103b  6_final.spef
80cbf52f7cdbe44992da3dfd78519835fce84db695adc73690a18cb67b5a65d7  6_final.v
